read_db $::env(FLOW_BUILD)/scan_stitch.odb
source flow/setup.tcl
read_constraints
keep_synchronizers

# output buffers
# Every output that switches is driven by a buffer, so that the port's load
# stays off the register that drives it.
buffer_ports -outputs

# repair of slew, load and fanout, then legal places
# The margins cover the sign-off extraction, which read 1.03 ns at four pins
# where the flow's own read less than 0.75 ns.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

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
