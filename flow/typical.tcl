set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_liberty $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_def $::env(EXTRACT_DEF)
read_spef $::env(EXTRACT_SPEF)

# slew, load and fanout at the typical corner in each mode
# Sign-off reads these on the held test nets too, so their case analysis is
# lifted, as the routed stages do.
set over 0
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TYPICAL_REPORT).$mode.txt
    set pins [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts "typical $mode: $pins pins over a slew, capacitance or fanout limit"
    incr over $pins
}
puts "typical: $over pins over a limit"
