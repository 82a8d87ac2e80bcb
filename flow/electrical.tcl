set corners {slow fast}
read_db $::env(FLOW_BUILD)/eco.odb
source flow/setup.tcl
read_constraints 1
use_kit_via_resistance
keep_synchronizers
pad_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/electrical
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set held [get_ports {scan_en test_mode}]

# Sign-off reads slew and load on the held test nets too, so every count
# here lifts their case analysis. A net is taken as a detour when its wire
# is over twice its pins' half-perimeter and 200 um more. On release 1.1
# such nets ran round P3 for 2.5 to 4.3 mm, and their buffers, placed for
# the short way, left 71 pins over the slew limit.
proc electrical_nets {report} {
    unset_case_analysis $::held
    extract_parasitics -ext_model_file $::rules -for_timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set_case_analysis 0 $::held
    set nets {}
    set list [open $report r]
    foreach line [split [read $list] \n] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $list
    return $nets
}

proc detoured_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {[$box dx] + [$box dy]}]
        if {[$wire getLength] > 2 * $span + 200 * $::dbu} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# violations left by the last detailed route, from its report
proc route_violations {report} {
    set count 0
    set list [open $report r]
    foreach line [split [read $list] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $list
    return $count
}

# A route that does not close is run again, and where the length bounds
# still leave violations they are dropped, since a clean route comes first.
proc route_changes {report targets} {
    for {set try 1} {$try <= 3} {incr try} {
        if {$try == 3 && [llength $targets] > 0} {
            clear_net_length [get_nets $targets]
        }
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report
        set violations [route_violations $report]
        puts "electrical: route $try left $violations violations"
        if {$violations == 0} {
            return
        }
    }
    error "electrical: the detailed route leaves $violations violations"
}

proc pin_span {net} {
    set box [[$::block findNet $net] getTermBBox]
    expr {double([$box dx] + [$box dy]) / $::dbu}
}

remove_fillers
set over_before [electrical_nets $reports.before.txt]
set detours_before [detoured_nets]
puts "electrical: [llength $over_before] nets over a limit, [llength $detours_before] detoured nets"

# rebuild what went round
# Each round routes the detoured nets again under a length bound, which
# the router routes first and gives way last, then repairs the nets that
# are still over a limit with every other net held, and routes what the
# repair changed.
set rounds 0
set over $over_before
set detours $detours_before
while {([llength $over] > 0 || [llength $detours] > 0) && $rounds < 3} {
    incr rounds
    set targets [lsort -unique [concat $over $detours]]
    global_route -start_incremental
    foreach name $targets {
        set net [$block findNet $name]
        bound_net_length [get_nets $name] [expr {1.5 * [pin_span $name] + 50}]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    unset_case_analysis $held
    estimate_parasitics -global_routing
    set frozen {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $targets} {
            $net setDoNotTouch 1
            lappend frozen $net
        }
    }
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_route -end_incremental
    foreach net $frozen {
        $net setDoNotTouch 0
    }
    set_case_analysis 0 $held
    route_changes $reports.drc.rpt $targets

    set over [electrical_nets $reports.round$rounds.txt]
    set detours [detoured_nets]
    puts "electrical round $rounds: [llength $targets] nets rebuilt, [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $over] nets over a limit, [llength $detours] detoured nets"
}

# what is left
unset_case_analysis $held
extract_parasitics -ext_model_file $rules -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
set_case_analysis 0 $held
set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_placement
    route_changes $reports.drc.rpt {}
    set antennas [check_antennas -report_file $reports.antenna.rpt]
}
report_worst_slack -max
report_worst_slack -min
puts "electrical: $rounds rounds, $slew_pins pins over the slew limit, $capacitance_pins over capacitance, $antennas antenna nets, [llength [detoured_nets]] detoured nets"

# SRAM inputs under the open checker
# The router's antenna check passed a net whose met4 reached K7's din0[22]
# through a met3 jog, while OpenROAD's own check_antennas, which sign-off
# runs, read the macro pin alone against all of that met4 (ratio 1,643 for
# 400). Each stage's layout is read by that check too, and a macro input
# that it flags gets a buffer beside its pin, so that the long wire ends on
# a cell's gate and the pin's own net stays a few microns long. Only nets
# into macro inputs are read there, since the two checks agree elsewhere.
proc open_antenna_pins {def report} {
    set ::env(EXTRACT_DEF) $def
    set ::env(ANTENNA_REPORT) $report
    write_def $def
    exec {*}$::env(EXTRACTOR) flow/pin_antenna.tcl >& $report.log
    set pins {}
    set net ""
    set pin ""
    set list [open $report r]
    foreach line [split [read $list] \n] {
        regexp {^Net: (\S+)} $line -> net
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match "*(VIOLATED)*" $line] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $list
    return [lsort $pins]
}

set open_pins [open_antenna_pins $build/electrical.antenna.def $reports.open_antenna.rpt]
if {[llength $open_pins] > 0} {
    global_route -start_incremental
    set buffers 0
    foreach pin $open_pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "electrical: the open antenna check flags $pin, which is no macro input"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set macro_box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set clearance [expr {8 * $dbu}]
        if {[$pin_box yMin] - [$macro_box yMin] < $clearance} {
            set y [expr {[$macro_box yMin] - $clearance}]
        } elseif {[$macro_box yMax] - [$pin_box yMax] < $clearance} {
            set y [expr {[$macro_box yMax] + $clearance}]
        } elseif {[$pin_box xMin] - [$macro_box xMin] < $clearance} {
            set x [expr {[$macro_box xMin] - $clearance}]
        } else {
            set x [expr {[$macro_box xMax] + $clearance}]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name pin_antenna -net_name pin_antenna
        incr buffers
    }
    detailed_placement
    global_route -end_incremental
    route_changes $reports.drc.rpt {}
    set open_pins [open_antenna_pins $build/electrical.antenna.def $reports.open_antenna.rpt]
    puts "electrical: $buffers buffers at macro inputs that the open antenna check flagged, [llength $open_pins] pins left"
    if {[llength $open_pins] > 0} {
        error "electrical: the open antenna check still flags [join $open_pins {, }]"
    }
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $build/electrical.odb
write_def $build/electrical.def
