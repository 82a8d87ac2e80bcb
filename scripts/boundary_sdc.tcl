set views $::env(HANDOFF_DIR)
set top $::env(TOP)
set mode $::env(HANDOFF_MODE)
set model ${top}_${mode}_ss
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/$model.lib
source scripts/model_wrapper.tcl

# The model has no registers, so the crossing lists, the SRAM derates and the
# tree's reference pins drop out, and the constraints that remain are the
# block's clocks, case analysis, drivers, loads, budgets and port bounds.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set written $views/${top}_$mode.sdc
write_sdc -no_timestamp -digits 4 $written

# The wrapper's name means nothing outside this session.
set channel [open $written r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^current_design }]
close $channel
set channel [open $written w]
puts -nonewline $channel [join $lines \n]
close $channel
