set build $::env(FLOW_BUILD)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

# slow corner
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}

# wires
source $platform/setRC.tcl

# cells
set barred {}
set list [open $::env(DONT_USE) r]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
        lappend barred [string trim $line]
    }
}
close $list
set_dont_use $barred

# layers and constraints, once the rows and tracks exist
# Port budgets count from rx_clk at the pin or from ideal clocks until the
# tree is built, so the SDC is read with clock_tree_built cleared.
proc read_constraints {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set ::clock_tree_built 0
    read_sdc $::env(FUNC_SDC)
}

# synchronizers
# A synchronizer's first stage may feed its second stage and nothing else, so
# repairs leave that net as synthesis wrote it.
proc keep_synchronizers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match *u_sync_*.first_stage* $name] || [string match *u_reset_*.first_stage* $name]} {
            [[$inst findITerm Q] getNet] setDoNotTouch 1
        }
    }
}
