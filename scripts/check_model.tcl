set views $::env(HANDOFF_DIR)
set top $::env(TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model ${top}_${mode}_$corner
read_liberty $views/$model.lib
source scripts/model_wrapper.tcl

# the flat session's constraints
# The lists of crossing registers and the SRAM derates find nothing here and
# are left out with a warning.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set figures [open $views/check/model_${mode}_$corner.txt w]
puts $figures "port direction setup hold"
foreach entry [lsort -dictionary -index 0 [lmap object [get_ports *] {list [get_full_name $object] $object}]] {
    lassign $entry port object
    puts $figures [list $port [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]]
}
close $figures
report_worst_slack -max
report_worst_slack -min
