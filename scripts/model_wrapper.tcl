set ports {}
set declarations {}
set netlist [open $views/$top.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    }
}
close $netlist
set wrapper $views/check/$model.v
set channel [open $wrapper w]
puts $channel "module ${top}_model ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_model
