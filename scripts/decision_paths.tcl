set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tau $::env(DECISION_TAU)
set window $::env(DECISION_WINDOW)
set events $::env(DECISION_EVENTS)

# slow corner with the routed wires
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_def $::env(DECISION_DEF)
if {![file readable $::env(DECISION_SPEF)]} {
    puts "FAIL no parasitics in $::env(DECISION_SPEF)"
    exit 1
}
read_spef $::env(DECISION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DECISION_SDC)
set_propagated_clock [all_clocks]

# decision flip-flops, as the specification's table of kept state names them
# They sample the qualifier or the open level, which fall at once at a
# partner's report, and step kept state one edge later.
set decision_names {\.(trigger_accepted|seq_trig_ready|rec_valid|config_write|pulse_req|freq_write|kernel_write|boundary_write|entry_write|slot_load|write_issue|capture_valid|drv_valid|local_write|csr_ack|res_valid|u_sender\.req|u_receiver\.serving|u_receiver\.staged|u_receiver\.ack)(\[[0-9]+\])?\$}
set failed 0
set seconds_per_year [expr {365.25 * 86400.0}]
foreach clock {rx_clk tx_clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set decisions {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[regexp $decision_names [get_full_name $cell]]} {
            lappend decisions $cell
        }
    }
    if {[llength $decisions] == 0} {
        puts "FAIL $clock: no decision flip-flops found"
        incr failed
        continue
    }

    # resolution time of each, from the worst setup path that it starts
    # The slack already takes the flip-flop's own clock-to-output, which the
    # window constant holds too, so it is given back.
    set rate 0.0
    set worst ""
    foreach cell $decisions {
        set name [get_full_name $cell]
        set path [find_timing_paths -from $cell -path_delay max -group_path_count 1]
        if {[llength $path] == 0} {
            puts "FAIL $clock: no timed path starts at $name"
            incr failed
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set launch [get_property $clock_pin arrival_max_rise]
        set settle 0.0
        foreach pin $output {
            foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
                if {$arrival ne "" && $arrival < 1e9} {
                    set settle [expr {max($settle, $arrival - $launch)}]
                }
            }
        }
        set resolution [expr {$slack + $settle}]
        set rate [expr {$rate + $window * $events / $period * 1e9 * exp(-$resolution * 1e-9 / $tau)}]
        if {$worst eq "" || $resolution < [lindex $worst 0]} {
            set worst [list $resolution $slack $settle $name]
        }
    }
    set years [expr {log10(1.0 / $rate / $seconds_per_year)}]
    puts [format "%s: %d decision flip-flops, MTBF 10^%.1f years" $clock [llength $decisions] $years]
    puts [format "    worst %s: slack %.3f ns, clock to output %.3f ns, resolution time %.3f ns" \
        [lindex $worst 3] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
}

if {$failed} {
    puts "decision paths: $failed failed"
    exit 1
}
puts "decision paths: read"
