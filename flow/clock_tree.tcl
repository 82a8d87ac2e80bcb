set corners {slow fast}
read_db $::env(FLOW_BUILD)/placed.odb
source flow/setup.tcl
read_constraints
keep_synchronizers
pad_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc root_gate {domain} {
    return [[ord::get_db_block] findInst u_clock_reset_control.u_$domain.u_root_gate.u_cell]
}

proc move_to {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# root gates beside their clock pins
# Placement pulled the rx gate to its enable register in the south strip.
# It goes back beside its pin, so that its tree starts at the west edge. The
# tx and reg gates stand beside their pins from global placement on, and are
# locked there, since the tree builder otherwise moves a gate towards its
# loads.
lassign [pin_centre rx_clk] x y
move_to [root_gate rx] [expr {$x + 20}] $y
foreach domain {tx reg} {
    [root_gate $domain] setPlacementStatus LOCKED
}

detailed_placement

# trunks
# rx_clk enters at the west end and tx_clk at the east end, but the sinks of
# each spread along the band, and P1 and P2 stand 1.6 to 2.3 mm west of the tx
# pin. One buffer at the centre of each domain's gated sinks takes the clock
# there, and the tree is built below it.
proc trunk {domain} {
    set gated [[[root_gate $domain] findITerm GCLK] getNet]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set centre [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
    puts "clock tree: $domain trunk to [format {%.1f %.1f} {*}$centre] for $count sinks"
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$gated getName] \
        -location $centre -buffer_name ${domain}_clock_trunk -net_name ${domain}_clock_trunk]
    set_dont_touch $buffer
}

trunk rx
trunk tx
detailed_placement

# trees
# The library's own clock buffers and slew aim gave the shortest trees. Only
# clock buffers of 8 and 16 raised rx insertion from 3.9 to 5.7 ns, and a
# sink slew of 0.2 ns to 6.5 ns. Clusters of 30 sinks within 100 um took the
# rx tree from 16 levels to 12 and its latency from 4.1 to 3.5 ns, where the
# routed tree had read 4.79 ns against the 4.5 ns limit. The skew aim of
# 0.4 ns leaves the rest of the 0.6 ns limit for routing.
set_cts_config -apply_ndr half
clock_tree_synthesis -max_skew 0.4 -sink_clustering_size 30 -sink_clustering_max_diameter 100
detailed_placement

# ungated branches
# The monitors, the Gray counts and the root gate's enable run on the clock
# ahead of the gate and stand beside the pin or the trunk's source, so their
# tree is short and they take the clock before every gated sink (0.18 and
# 0.16 ns before the first on the slow extraction of release 1.3). Delay
# cells ahead of that tree bring their mean arrival to the middle of the
# gated arrivals.
proc ungated_sinks {port domain} {
    set sinks [dict create]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq [root_gate $domain]} {
                continue
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set sinks [$inst getName] 1
            }
        }
    }
    return $sinks
}

foreach domain {rx tx} port {rx_clk tx_clk} {
    set delays 0
    while {1} {
        estimate_parasitics -placement
        set ungated [ungated_sinks $port $domain]
        set earliest ""
        set latest ""
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $port -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match *dlclkp* [get_property $cell ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[dict exists $ungated [get_full_name $cell]]} {
                set sum [expr {$sum + $arrival}]
                incr count
            } else {
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
        set middle [expr {($earliest + $latest) / 2.0}]
        set mean [expr {$sum / $count}]
        puts [format "clock tree: %s ungated sinks %d at %.3f ns, gated %.3f to %.3f ns, %d delay cells" \
            $domain $count $mean $earliest $latest $delays]
        if {$mean > $middle - 0.17 || $delays == 8} {
            break
        }

        # one more delay cell between the pin and the ungated tree
        set gate [[root_gate $domain] getName]
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $port]] {
            if {[get_property $pin direction] eq "input" && [get_full_name [get_cells -of_objects $pin]] ne $gate} {
                lappend loads $pin
            }
        }
        set anchor [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
        lassign [$anchor getLocation] x y
        incr delays
        set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s18_1 -net $port -load_pins $loads \
            -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
            -buffer_name ${domain}_ungated_delay_$delays -net_name ${domain}_ungated_delay_$delays]
        set_dont_touch $cell
        detailed_placement
    }
}

# timing repair on the built tree
read_constraints 1
keep_synchronizers
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# reports at both corners
estimate_parasitics -placement
set reports $build/clock_tree
report_clock_latency -digits 3 > $reports.latency.txt
report_clock_skew -digits 3 >> $reports.latency.txt
report_clock_skew -hold -digits 3 >> $reports.latency.txt
report_worst_slack -max > $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_tns >> $reports.slack.txt
foreach clock {rx_clk tx_clk reg_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
    report_checks -path_delay min -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
