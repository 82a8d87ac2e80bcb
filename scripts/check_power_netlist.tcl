set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)

# every supply pin of every instance on VDD or VSS
set block [ord::get_db_block]
set problems {}
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supplies
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
puts "netlist: [llength [$block getInsts]] instances, $supplies supply pins"
if {[llength $problems]} {
    puts "FAIL supply pins: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    exit 1
}
puts "PASS supply pins"
