set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set ratio $::env(SRAM_DERATE)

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
read_def $::env(SRAM_DEF)
if {![file readable $::env(SRAM_SPEF)]} {
    puts "FAIL no parasitics in $::env(SRAM_SPEF)"
    exit 1
}
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# The macros' delays scaled from their typical view by the slow-to-typical
# ratio of a kit flip-flop's clock-to-output, in place of the SDC's 1.10
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] == 0} {
    puts "FAIL no SRAM macros found"
    exit 1
}
set_timing_derate -late -cell_delay $ratio [get_lib_cells */sky130_sram_*]

# every setup path that starts at a macro, by the clock that captures it
set failed 0
foreach clock {rx_clk tx_clk reg_clk} {
    set paths [find_timing_paths -from $macros -to [all_registers -clock $clock -data_pins] -path_delay max \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "$clock: no path from an SRAM macro"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%s: worst slack from an SRAM macro %.3f ns at late derate %.2f, %s to %s" $clock $slack $ratio $start $end]
    if {$slack < 0} {
        incr failed
        puts "FAIL $clock read captures"
    } else {
        puts "PASS $clock read captures"
    }
}

if {$failed} {
    puts "sram derate: $failed failed"
    exit 1
}
puts "sram derate: passed"
