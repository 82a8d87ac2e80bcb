read_db $::env(FLOW_BUILD)/scan_stitch.odb
source flow/setup.tcl
read_constraints
keep_synchronizers

# repair of slew, load and fanout, then legal places
estimate_parasitics -placement
repair_design

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
