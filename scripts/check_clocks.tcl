set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limits $::env(CLOCK_INSERTION)
set skew_limit $::env(CLOCK_SKEW)

# libraries of the corner
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_liberty $cells/lib/$library.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_def $::env(CLOCK_DEF)

# constraints of the mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# wires as the final stage extracted them with the corner's RC rules
if {![file readable $::env(CLOCK_SPEF)]} {
    puts "FAIL $mode $corner: no parasitics in $::env(CLOCK_SPEF)"
    exit 1
}
read_spef $::env(CLOCK_SPEF)

set failed 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] {
            puts "    $problem"
        }
    } else {
        puts "PASS $name"
    }
}

# insertion delay and skew over every register and macro clock pin
# Late arrivals of the rising edge are compared, so skew is the spread of
# the same arrivals that the insertion limit bounds.
foreach {clock limit} $insertion_limits {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        verdict "$clock insertion" [list "no register clock pins found"]
        continue
    }
    set latest ""
    set earliest ""
    set macros 0
    set unclocked {}
    set count 0
    set flops {}
    foreach pin $sinks {
        if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        incr count
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e9} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {[string match */clk0 [get_full_name $pin]] || [string match */clk1 [get_full_name $pin]]} {
            incr macros
        } else {
            lappend flops $arrival
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%s %s %s: %d clock pins (%d of macros), insertion %.3f to %.3f ns, skew %.3f ns" \
        $mode $corner $clock $count $macros [lindex $earliest 0] [lindex $latest 0] $skew]
    puts "    latest [lindex $latest 1], earliest [lindex $earliest 1]"
    if {[llength $flops]} {
        puts [format "    flip-flops %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$flops] \
            [tcl::mathfunc::max {*}$flops] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
    }
    set problems {}
    foreach name $unclocked {
        lappend problems "$name has no arrival of $clock"
    }
    if {[lindex $latest 0] > $limit} {
        lappend problems [format "insertion %.3f ns at %s is over %.3f ns" [lindex $latest 0] [lindex $latest 1] $limit]
    }
    verdict "$mode $corner $clock insertion" $problems
    set problems {}
    if {$skew > $skew_limit} {
        lappend problems [format "skew %.3f ns is over %.3f ns" $skew $skew_limit]
    }
    verdict "$mode $corner $clock skew" $problems
}

# slew at every pin of the trees
# Only a set_max_transition -clock_path in the SDC sets a limit here. The
# tree is walked from each clock port through buffers, inverters and clock
# gates, and ends at register and macro clock pins and at any other cell.
set slew_limit ""
set sdc [open $::env(CLOCK_SDC) r]
foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s+(?:.*\s)?([0-9.]+)\s} "$line " -> value]} {
        set slew_limit $value
    }
}
close $sdc
if {$slew_limit eq ""} {
    puts "$mode $corner: the SDC sets no slew limit on clock paths"
} else {
    set block [ord::get_db_block]
    set problems {}
    set checked 0
    set worst 0.0
    foreach port {rx_clk tx_clk reg_clk} {
        set nets [list [$block findNet $port]]
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
                    continue
                }
                set pins [list $name]
                set master [[$inst getMaster] getName]
                set cell [get_lib_cells */$master]
                set passes [expr {[string match *dlclkp* $master] || [get_property $cell is_buffer] || [get_property $cell is_inverter]}]
                if {$passes} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                        }
                    }
                }
                foreach pin $pins {
                    set slew [get_property [get_pins $pin] slew_max]
                    incr checked
                    set worst [expr {max($worst, $slew)}]
                    if {$slew > $slew_limit} {
                        lappend problems [format "%s slew %.3f ns is over %.3f ns" $pin $slew $slew_limit]
                    }
                }
            }
        }
    }
    puts [format "%s %s: %d clock tree pins, worst slew %.3f ns" $mode $corner $checked $worst]
    verdict "$mode $corner clock slew" $problems
}

if {$failed} {
    puts "clocks: $failed failed"
    exit 1
}
puts "clocks: passed"
