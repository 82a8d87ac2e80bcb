# steps of the place-and-route tool's own, which the stages call by these names

# repair price
# The tool ends a timing repair once a step costs more area than it gains in
# period (RSZ-9933, which read 1% of the period worth 3.1% of area with 69%
# of the cell area still free). A price of 20 lets it spend more area.
proc set_repair_price {} {
    set_opt_config -area_per_period 20
}

# timing repair on extracted routes, with its own incremental routing
# More rounds and repairs of small gains closed a miss of 0.17 ns at the slow
# corner that three rounds left.
proc repair_extracted_timing {setup_margin hold_margin rules design_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] -design_args $design_args
}

# opens and shorts of the routed wires
proc count_wiring_faults {} {
    return [check_wiring]
}
