set build $::env(FLOW_BUILD)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

# corners
# Placement works at the slow corner alone. From the clock tree on, a stage
# sets corners to "slow fast" before it sources this file, so that hold is
# repaired at the fast corner too. The SRAMs have a typical view only, which
# serves both, and the fast corner reads a copy under
# another library name, since a library is read only once under its name.
if {![info exists corners]} {
    set corners slow
}
if {$corners eq "slow"} {
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach view $::env(SRAM_LIBS) {
        read_liberty $view
    }
} else {
    define_corners slow fast
    set slow_libraries [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$::env(SRAM_LIBS)]
    set fast_libraries [list $cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$::env(SRAM_FAST_LIBS)]
    foreach view $slow_libraries {
        read_liberty -corner slow $view
    }
    foreach view $fast_libraries {
        read_liberty -corner fast $view
    }
}

# wires
source $platform/setRC.tcl
source flow/via_resistance.tcl

# steps of the place-and-route tool's own
source $::env(LAYOUT_HOOKS)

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
# tree is built, so the SDC is read with clock_tree_built cleared. Once the
# tree stands, the SDC is read again with clock_tree_built set, so that the
# budgets count from the mean arrival at the registers, and the clocks it
# creates are made propagated. The final reports also give shift mode
# scenes of its own. Setup repairs see only the functional mode, because
# repairing both cost rx 0.7 ns of setup. Hold is repaired in both modes
# once after the second global route.
#
proc read_constraints {{tree_built 0} {modes func}} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set ::clock_tree_built $tree_built
    if {!$tree_built || [llength $::corners] < 2 || "shift" ni $modes} {
        read_sdc $::env(FUNC_SDC)
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }
        return
    }

    # The first named mode takes over the scenes of both corners and drops
    # what was read before it.
    read_sdc -mode func $::env(FUNC_SDC)
    set_mode func
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode shift
    set_propagated_clock [all_clocks]
    define_scene shift_slow -mode shift -liberty $::slow_libraries
    define_scene shift_fast -mode shift -liberty $::fast_libraries
    set_mode func
}

# synchronizers
# A synchronizer's first stage may feed its second stage and nothing else, so
# repairs leave that net as synthesis wrote it.
proc keep_synchronizers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match *u_sync_*.first_stage* $name] && ![string match *u_reset_*.first_stage* $name]} {
            continue
        }
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            [$output getNet] setDoNotTouch 1
        }
    }
}

# cell padding
# conb_1 and o21ai_0 break npc.2 beside some cells, and and2_0 beside
# o21ai_1 (21 markers in the first whole run with the other two padded), so
# all three keep a site clear on each side whenever cells are legalized. The
# setting lives in the session, so every stage calls this first.
proc pad_cells {} {
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# nets of the held test inputs and the buffer trees behind them
proc held_tree {ports} {
    set nets {}
    set queue [lmap port $ports {[[ord::get_db_block] findBTerm $port] getNet}]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
