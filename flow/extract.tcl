set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(EXTRACT_DEF)
source flow/via_resistance.tcl
use_kit_via_resistance

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
