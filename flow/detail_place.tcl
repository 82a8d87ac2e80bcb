read_db $::env(FLOW_BUILD)/scan_stitch.odb
source flow/setup.tcl
read_constraints
keep_synchronizers

# port buffers
# Every port that switches gets a buffer, so that the outside load and drive
# stay off the registers and gates behind it. buf_6 has 2.5 times the gate
# area of buf_1, which keeps the long wires from the drive registers to the
# east edge within the side-area antenna rule (seven outputs broke it with
# buf_1).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_6

# The timing repair after the tree removed the buffer of seq_trig_valid and
# left the port on a gate, so the port buffers are held from here on.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match *__buf_* [[$cell getMaster] getName]]} {
            $cell setDoNotTouch 1
        }
    }
}

# synchronizer stages side by side
# The second stage of a synchronizer goes beside its first stage, whose
# output net the repairs leave alone. Placed 300 um apart, the net of
# u_sync_status read 0.81 ns of slew at sign-off.
foreach inst [$block getInsts] {
    if {![string match *u_sync_*.first_stage* [$inst getName]] && ![string match *u_reset_*.first_stage* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [string match *second_stage* [[$load getInst] getName]]} {
            [$load getInst] setLocation {*}[$inst getLocation]
        }
    }
}

# SRAM read capture at the data pins
# Read data leaves a macro after the falling edge, so its capture registers
# have half a cycle and stand at the data pins. The placer pulled some port 0
# capture registers of the pulse memories towards the bridge, and a read of
# P1 missed by 0.044 ns at sign-off through seven buffers. Each register
# behind a data output, and the gates on the way there, move beside the pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc beside_macro {macro_box pin_box} {
    set clearance [expr {12 * $::dbu}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y - [$macro_box yMin] < 2 * $clearance} {
        set y [expr {[$macro_box yMin] - $clearance}]
    } elseif {[$macro_box yMax] - $y < 2 * $clearance} {
        set y [expr {[$macro_box yMax] + $clearance}]
    } elseif {$x - [$macro_box xMin] < 2 * $clearance} {
        set x [expr {[$macro_box xMin] - $clearance}]
    } else {
        set x [expr {[$macro_box xMax] + $clearance}]
    }
    return [list $x $y]
}
set captures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [beside_macro $macro_box [$iterm getBBox]] x y
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
                        continue
                    }
                    $cell setLocation $x $y
                    if {[[$cell getMaster] isSequential]} {
                        incr captures
                        continue
                    }
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] <= 3} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
}
puts "detail place: $captures SRAM capture registers beside their data pins"

# SRAM input buffers
# The macro inputs have a small gate area (0.06 um2 in the run-time LEF), so a
# long wire into one breaks the side-area antenna rule on met4. The antenna
# repair at global route protects most of them. A buffer beside each input
# whose net spans more than 300 um keeps the longest wires on a cell input.
# At 120 um, 390 such buffers stood in the strips under the macros and the
# first global route stopped under P2 and P3 (871 nets across 669 tracks).
set reach [expr {300 * $dbu}]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* $pin]} {
            continue
        }
        set x_min 1e12
        set y_min 1e12
        set x_max -1e12
        set y_max -1e12
        foreach other [$net getITerms] {
            set box [[$other getInst] getBBox]
            if {[$other getInst] eq $inst} {
                set box [$other getBBox]
            }
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        if {$x_max - $x_min + $y_max - $y_min <= $reach} {
            continue
        }
        lassign [beside_macro $macro_box [$iterm getBBox]] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [$inst getName]/$pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_input -net_name sram_input
        incr sram_buffers
    }
}
puts "detail place: $sram_buffers SRAM input buffers"

# repair of slew, load and fanout, then legal places
# The margins cover the sign-off extraction, which read 1.03 ns at four pins
# where the flow's own read less than 0.75 ns, and up to 1.05 ns at the end of
# a 1.4 mm net from one buf_8, so long wires are cut at 800 um. The nets of
# test_mode and scan_en, which case analysis holds, are buffered too.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800 -case_ports

pad_cells
detailed_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
set reports $build/placed
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
foreach clock {rx_clk tx_clk reg_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end >> $reports.slack.txt
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports.$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db $build/placed.odb
write_def $build/placed.def
