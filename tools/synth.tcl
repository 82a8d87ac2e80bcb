set top $::env(TOP)
set out $::env(SYNTH_DIR)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# libraries
# The cell library goes first because it sets the units. The SRAM views are
# the run-time copies without the 0.04 ns pin slew limit.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}

set barred {}
set list [open $::env(DONT_USE) r]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
        lappend barred [string trim $line]
    }
}
close $list
set_dont_use $barred

# registers
# Keep every register of the text under its name and polarity, so that the
# RTL check pairs them and scan sees each one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top -parameter TONES=$::env(TONES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist -flat $out/synth.v
