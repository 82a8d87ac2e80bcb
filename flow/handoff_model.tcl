set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views $::env(HANDOFF_DIR)
set top $::env(TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}

# one corner per session
# A session with both corners loaded gives the fast model the slow corner's
# clock-to-output, so each session reads one. The SRAMs have a typical view
# only, which serves both.
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $cells/lib/[dict get $libraries $corner].lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}
read_def $::env(FLOW_BUILD)/final.def
read_spef $views/$top.$corner.spef

# constraints
# The SDC has no set_driving_cell, since the model would count the clock
# port's driver into every arc. The model does not depend on the port
# budgets, which are read as before the tree (clock_tree_built 0), against
# the clock at its port. The flat slacks below then match the model's in its
# read-back, where the tree's reference pins do not exist.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib

# port slacks of the flat design
set figures [open $views/check/flat_${mode}_$corner.txt w]
puts $figures "port direction setup hold"
foreach entry [lsort -dictionary -index 0 [lmap object [get_ports *] {list [get_full_name $object] $object}]] {
    lassign $entry port object
    puts $figures [list $port [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]]
}
close $figures
report_worst_slack -max
report_worst_slack -min
