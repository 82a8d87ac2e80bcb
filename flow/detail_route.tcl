set corners {slow fast}
read_db $::env(FLOW_BUILD)/global_route.odb
source flow/setup.tcl
read_constraints 1
keep_synchronizers
pad_cells

# routing
# Signals stay on met1 to met4, and met5 carries only the power straps.
set reports $build/detail_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $reports.drc.rpt -verbose 1

# timing on the extracted routes
set platform $::env(FLOW_HOME)/platforms/sky130hd
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# antennas left after the router's own repair
# A repair here reads the global routes again and finds hundreds that the
# detailed routes do not have, so it runs only where the check finds some.
if {[check_antennas -report_file $reports.antenna.rpt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports.drc.rpt
    check_antennas -report_file $reports.antenna.rpt
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $build/detail_route.odb
write_def $build/detail_route.def
