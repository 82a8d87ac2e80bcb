set corners {slow fast}
read_db $::env(FLOW_BUILD)/clock_tree.odb
source flow/setup.tcl
read_constraints 1
keep_synchronizers
pad_cells

# routing resources
# met1 and met2 keep a fifth of their tracks for pin access. met3 and met4
# keep none, since the south strip under the pulse macros and the band at the
# register gap need every track that crosses them.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0
global_route

# slew and hold on the first routes
# Setup is left to the second pass. Repairing it here added about 7,800
# buffers and the second route then overflowed.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1

# antennas
# The margin covers the detours of detailed routing. Nets into the SRAMs
# need the repair too, since the run-time LEF gives the macro inputs a gate
# area, and long SRAM inputs get buffers at placement.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement

# second route from the start
# Incremental routing keeps the overflow of the first routes (GRT-1276).
global_route -congestion_report_file $build/global_route.congestion.rpt

# setup, then slew and hold on the detours of the second route
# The estimates take the platform's via resistances, which lie under the
# kit's that the routed stages extract with. On the same placement the first
# extraction after detailed routing read rx 0.22 ns worse than this stage's
# last estimate, so the margin here is 0.2 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -few_cells -setup_margin 0.2
repair_timing -hold -hold_margin 0.1

# hold in shift mode
# Scan inputs and chain links are timed only in shift mode, so hold is
# repaired once more with both modes loaded. Setup repair stays with the
# functional mode alone.
read_constraints 1 {func shift}
keep_synchronizers
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $build/global_route.antenna.rpt

# reports at both corners
estimate_parasitics -global_routing
set reports $build/global_route
report_worst_slack -max > $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_tns >> $reports.slack.txt
foreach clock {rx_clk tx_clk reg_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
    report_checks -path_delay min -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_guides $build/global_route.guide
write_db $build/global_route.odb
write_def $build/global_route.def
