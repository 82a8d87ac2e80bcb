set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(NETLIST_DEF)

# taps, fill and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
