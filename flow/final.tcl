set corners {slow fast}
read_db $::env(FLOW_BUILD)/electrical.odb
source flow/setup.tcl
read_constraints 1 {func shift}

set reports $build/final

# layout checks
check_placement
set opens [count_wiring_faults]
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "final: $opens wiring faults, $antennas antenna violations"

# hand-off views
# The DEF is written first, since the extraction below reads it. The netlist
# leaves out fill and taps, which have no logic.
write_def $build/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} $build/final.v
write_sdc $build/final.sdc

# timing on wires extracted as sign-off extracts them
# The router's own extraction reads more capacitance than OpenROAD's on short
# nets and less on the clock trunks. On the release layout of commit 2e61990
# that put the ADC captures 0.12 to 0.22 ns behind sign-off at the slow
# corner, because their budget counts from the clock pin. The reports here
# therefore read OpenROAD's extraction of the written DEF, with the maximum RC
# rules at the slow corner and the minimum ones at the fast corner, as
# sign-off does. Each scene is read on its own, since a file read for one
# corner does not reach the shift scenes. The typical corner takes the
# nominal rules for the check of slew, load and fanout below. The three
# extractions run side by side, one thread each.
set jobs "EXTRACT_DEF=$build/final.def\nexport EXTRACT_DEF\npids="
foreach {corner rc} {slow max fast min typical nom} {
    append jobs "\nEXTRACT_CORNER=$corner" \
        " EXTRACT_RULES=$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre" \
        " EXTRACT_SPEF=$build/final.$corner.spef $::env(EXTRACTOR) flow/extract.tcl > $build/final.$corner.extract.log 2>&1 &" \
        "\npids=\"\$pids \$!\""
}
append jobs "\nstatus=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status"
exec sh -c $jobs

# slew, load and fanout at the typical corner
# The flow and sign-off time the slow and fast corners. The typical corner
# is read here on the nominal RC rules, in both modes, and the stage stops if
# any pin is over its limit there.
set ::env(EXTRACT_DEF) $build/final.def
set ::env(EXTRACT_SPEF) $build/final.typical.spef
set ::env(TYPICAL_REPORT) $reports.typical
exec {*}$::env(EXTRACTOR) flow/typical.tcl >& $build/final.typical.log
set typical_log [open $build/final.typical.log r]
set typical_pins ""
foreach line [split [read $typical_log] \n] {
    regexp {^typical: (\d+) pins over a limit} $line -> typical_pins
}
close $typical_log
if {$typical_pins eq ""} {
    error "final: the typical corner's check gave no count"
}
puts "final: $typical_pins pins over a slew, capacitance or fanout limit at the typical corner"
if {$typical_pins > 0} {
    error "final: $typical_pins pins over a limit at the typical corner"
}

foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene $build/final.$corner.spef
}
report_clock_latency -digits 3 > $reports.latency.txt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $reports.latency.txt
}
report_worst_slack -max > $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_tns >> $reports.slack.txt
foreach corner {slow fast} {
    foreach clock {rx_clk tx_clk reg_clk} {
        report_checks -corner $corner -path_delay max -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
        report_checks -corner $corner -path_delay min -path_group $clock -group_path_count 10 -format end >> $reports.slack.txt
    }
}

# worst and total negative slack per path group and scene
# Setup and hold of the asynchronous group are recovery and removal.
set summary [open $reports.summary.txt w]
puts $summary "scene group setup_wns setup_tns failing hold_wns hold_tns"
foreach corner {slow fast shift_slow shift_fast} {
    foreach clock {rx_clk tx_clk reg_clk asynchronous} {
        set row [list $corner $clock]
        foreach delay {max min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -corner $corner -path_delay $delay -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} {
                lappend row - -
            } else {
                lappend row [format %.3f $worst] [format %.3f $total]
            }
            if {$delay eq "max"} {
                lappend row $failing
            }
        }
        puts $summary [join $row " "]
    }
}
close $summary

# ADC capture paths
# The ADC budget counts from rx_clk at its pin, so hold at the capture
# registers is met against the whole tree, and the hold repair builds a delay
# on each bit. Setup at the slow corner, hold at the fast corner and the
# buffers and delay cells on each bit's path.
set adc [open $reports.adc.txt w]
puts $adc "port setup_slow hold_fast cells_on_path"
foreach port [lsort -dictionary [lmap port [get_ports {adc_i[*] adc_q[*]}] {get_full_name $port}]] {
    set setup [find_timing_paths -from [get_ports $port] -corner slow -path_delay max]
    set hold [find_timing_paths -from [get_ports $port] -corner fast -path_delay min]
    set cells {}
    foreach point [get_property $hold points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [string map {sky130_fd_sc_hd__ {}} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
        }
    }
    puts $adc [format "%s %.3f %.3f %s" $port [get_property $setup slack] [get_property $hold slack] [join $cells ,]]
}
close $adc

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
check_setup -verbose > $reports.constrained.txt
