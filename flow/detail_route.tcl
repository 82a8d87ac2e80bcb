set corners {slow fast}
read_db $::env(FLOW_BUILD)/global_route.odb
source flow/setup.tcl
read_constraints 1
use_kit_via_resistance
keep_synchronizers
pad_cells

# slew on the held test nets
# Case analysis holds test_mode and scan_en, so the timer gives their nets no
# edges and the repairs leave them alone. Sign-off reads their slew all the
# same, 1.84 ns at the test_mode pins of the reset muxes and root gates.
# Their trees are repaired here on the global routes, with the case
# analysis lifted and every other net held, so that the first detailed
# route takes their buffers too. On release 1.1 this repair ran after the
# first detailed route and on every net, and its incremental route sent 22
# functional nets round P3 for 2.6 to 4.3 mm.
set held [get_ports {scan_en test_mode}]
set held_nets [held_tree {scan_en test_mode}]
set frozen {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $held_nets} {
        $net setDoNotTouch 1
        lappend frozen $net
    }
}
unset_case_analysis $held
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
foreach net $frozen {
    $net setDoNotTouch 0
}
set_case_analysis 0 $held

# routing
# Signals stay on met1 to met4, and met5 carries only the power straps.
set reports $build/detail_route
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $reports.drc.rpt -verbose 1

# timing on the extracted routes
# The kit's rules for maximum RC are the ones that sign-off reads at the slow
# corner. With the platform's rules the flow read slews under 0.75 ns at 18
# pins that sign-off read up to 0.94 ns, and met setup and recovery that
# sign-off missed by 33 and 83 ps. Setup aims at 0.15 ns so that sign-off
# reads at least 0.1 ns. The fast corner gets the same wires, so hold keeps
# a 0.1 ns margin.
#
# With the repair's default price of area for period, rx stopped at
# -0.293 ns on the layout of commit b6394de with a fifth of the core free.
# At 10% of area for 1% of period it reached -0.16 ns on the same placement
# and tree, with no slew pin left.
price_period_in_area 10
repair_extracted_timing 0.15 0.1 $rules {-slew_margin 10 -cap_margin 10}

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
