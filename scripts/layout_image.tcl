set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# cells and macros only, without the grid and the tap columns
save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_FILE)
