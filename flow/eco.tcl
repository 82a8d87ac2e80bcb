set corners {slow fast}
read_db $::env(FLOW_BUILD)/detail_route.odb
source flow/setup.tcl
read_constraints 1
use_kit_via_resistance
keep_synchronizers
pad_cells

set reports $build/eco
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set held [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# timing on the final wires
# The routed repair of the detailed route stage left rx 0.4 ns short on the
# RTL of commit ffb5e83. One more repair runs here on the routed database.
remove_fillers
price_period_in_area 10
repair_extracted_timing 0.15 0.1 $rules {-slew_margin 10 -cap_margin 10}

# slew and antennas on the final wires
# The held test nets were repaired on the first detailed routes, and their
# new buffers were then routed with detours. Sign-off read 0.891 ns at the
# end of one such net of 2 mm from a buf_8, where the same wires extracted
# here read 0.872 ns. Each round reads the held nets with the case analysis
# lifted, repairs their slew with a margin of 15%, repairs antennas against
# the kit's rule and routes what changed. It stops after a round without
# change. Every other net is held while the held nets are repaired, since
# the timing repair has already seen them, and a slew repair here strung
# five buf_1 into a tone's kernel multiply and lost 1.0 ns.
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
    set held_nets [dict create]
    foreach net [held_tree {scan_en test_mode}] {
        dict set held_nets [$net getName] 1
    }
    set frozen {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $held_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend frozen $net
        }
    }
    unset_case_analysis $held
    extract_parasitics -ext_model_file $rules -for_timing
    set slew_pins [sta::max_slew_violation_count]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    detailed_placement
    global_route -end_incremental
    set_case_analysis 0 $held
    foreach net $frozen {
        $net setDoNotTouch 0
    }
    set antennas [check_antennas]
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    puts "eco round $round: [dict size $held_nets] held nets, $slew_pins pins over the slew limit, $added cells added, $antennas antenna nets"
    if {$added == 0 && $antennas == 0} {
        break
    }
    if {$antennas > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_placement
    }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports.drc.rpt
    incr rounds
}

# slew margin on the final wires
# The routed repair calls its design repair only where a pin is over the
# limit, so its 10% margin never applied. On the layout of commit ebf0f0a
# the flow read 0.739 ns at load_slew38328/A, at the end of a 1.6 mm
# detour round K0 to tone 6's mixer, where sign-off read 0.777 ns. Pins
# within 10% of the limit are repaired once more under a limit of
# 0.675 ns, on nets with 0.5 ns of setup slack or more and every other net
# held, so that no buffer lands on a late path. That pin then read 0.242 ns
# behind one new buffer, and no slack moved.
extract_parasitics -ext_model_file $rules -for_timing
set_max_transition 0.675 [current_design]
report_check_types -max_slew -violators > $reports.slew_margin.txt
set near {}
set list [open $reports.slew_margin.txt r]
foreach line [split [read $list] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack eq "INF" || $slack > 0.5} {
            lappend near [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
    }
}
close $list
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $near} {
        $net setDoNotTouch 1
        lappend frozen $net
    }
}
set cells_before [llength [$block getInsts]]
repair_extracted_timing 0.15 0.1 $rules {-slew_margin 0 -cap_margin 0}
foreach net $frozen {
    $net setDoNotTouch 0
}
set_max_transition 0.75 [current_design]
puts "eco: [llength $near] nets within 10% of the slew limit with slack, [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# what is left
unset_case_analysis $held
extract_parasitics -ext_model_file $rules -for_timing
report_check_types -max_slew -max_capacitance -violators > $reports.electrical.txt
set slew_pins [sta::max_slew_violation_count]
set_case_analysis 0 $held
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "eco: $rounds rounds routed, $slew_pins pins over the slew limit, $antennas antenna nets"

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $build/eco.odb
write_def $build/eco.def
