set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views $::env(HANDOFF_DIR)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $cells/lib/[dict get $libraries $corner].lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.$corner.spef
report_parasitic_annotation -report_unannotated

# sign-off's view of the functional mode, budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "netlist: [llength [get_cells *]] instances"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach clock {rx_clk tx_clk reg_clk} {
    report_checks -path_delay max -path_group $clock -format end -digits 3
    report_checks -path_delay min -path_group $clock -format end -digits 3
}
