# steps of the place-and-route tool's own, which the stages call by these names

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

# area that the repairs may spend for 1% of period, in percent
# The routed repair stopped with RSZ-9933 ("further steps gained less than
# they cost") at -0.293 ns on the layout of commit b6394de, with 865,000 um2
# of the core free; the tool's default price is 1.2%.
proc price_period_in_area {percent} {
    set_opt_config -area_per_period $percent
}

# length bound on routed nets, which the routers take first and give way for last
proc bound_net_length {nets length} {
    set_net_routing -max_length $length $nets
}

proc clear_net_length {nets} {
    set_net_routing -reset $nets
}
