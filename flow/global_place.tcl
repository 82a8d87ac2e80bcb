read_db $::env(FLOW_BUILD)/scan_swap.odb
source flow/setup.tcl
read_constraints
keep_synchronizers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# channels between SRAMs
# The placer fills the narrow channels between neighbouring macros of a row,
# and global routing then overflows at their mouths. A soft blockage keeps
# them for wires and buffers. The register gap east of the boundary memory
# stays open for logic.
set channel [expr {round(120 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels 0
foreach left $macros {
    set a [$left getBBox]
    foreach right $macros {
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {$gap <= 0 || $gap > $channel || $top <= $bottom} {
            continue
        }
        if {[string match *classifier* [$left getName]]} {
            continue
        }
        set blockage [odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top]
        $blockage setSoft
        incr channels
    }
}
puts "global place: $channels soft blockages in SRAM channels"

# north strip over the east end
# The strip above K5 and P0 carries the port 0 wires of both macros and the
# trigger pins between them. On the RTL of commit cc2d849 the placer put
# about 1,800 cells of tone 5 and line 0 into it, and the first global route
# stopped there (725 nets across 596 tracks). A soft blockage keeps the
# strip for wires and buffers from the west edge of K5 to the core's end.
set core [$block getCoreArea]
set north_east {}
foreach inst $macros {
    if {[[$inst getBBox] yMax] > [$core yMax] - 60 * $dbu} {
        lappend north_east $inst
    }
}
set north_east [lrange [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_east] end-1 end]
set strip_bottom [tcl::mathfunc::max {*}[lmap inst $north_east {[$inst getBBox] yMax}]]
set strip_start [[[lindex $north_east 0] getBBox] xMin]
set blockage [odb::dbBlockage_create $block $strip_start $strip_bottom [$core xMax] [$core yMax]]
$blockage setSoft
puts [format "global place: north strip kept free from %.1f um" [expr {double($strip_start) / $dbu}]]

# tx and reg clock roots at their pins
# The tree builder moved a root gate that placement had left among its
# loads, 500 um from its pin for tx, which cost tx its insertion limit. The
# tx and reg gates now stand beside their pins, with the registers on their
# ungated clocks (monitors, heartbeat, enable and reset synchronizers) in a
# block beside each, so that the ungated branch stays short and the tree
# balances it by delay alone. They are held for global placement, so that
# the logic around them follows, and legalized with the rest later. The rx
# gate stays free: locked at its pin on the west edge, with its sinks along
# the whole band, it gave rx 4.87 ns of insertion after routing.
proc pin_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set held {}
foreach {domain pin dx dy} {tx tx_clk -1 0 reg reg_clk 0 1} {
    set gate [$block findInst u_clock_reset_control.u_$domain.u_root_gate.u_cell]
    lassign [pin_centre $pin] x y
    set x [expr {$x + $dx * round(20 * $dbu)}]
    set y [expr {$y + $dy * round(20 * $dbu)}]
    if {$dx == 0} {
        set x [expr {max($x, [[$block getCoreArea] xMin])}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend held $gate
    set sinks {}
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate && [$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
            lappend sinks $inst
        }
    }
    set columns [expr {int(ceil(sqrt([llength $sinks])))}]

    # reg's block stands in the band above the register gap, clear of the
    # south strip, whose rows under P1 carry the south pins' nets and P1's
    # port 0, and of the gap, which the south pins' nets pass through. At the
    # pin it reached P1's halo and filled that strip.
    if {$domain eq "reg"} {
        set boundary_box [[$block findInst u_rx_core.u_classifier.u_boundary.u_macro] getBBox]
        set p1_box [[$block findInst {u_tx_core.gen_line[1].u_memory.u_macro}] getBBox]
        set block_x [expr {([$boundary_box xMax] + [$p1_box xMin]) / 2}]
        set block_y [expr {[$boundary_box yMax] + round(20 * $dbu)}]
    }
    set pitch_x [expr {round(8 * $dbu)}]
    set pitch_y [expr {round(2.72 * 2 * $dbu)}]
    set index 0
    foreach inst $sinks {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns - $columns / 2}]
        if {$dx != 0} {
            set sink_x [expr {$x + $dx * (round(10 * $dbu) + $column * $pitch_x)}]
            set sink_y [expr {$y + $row * $pitch_y}]
        } else {
            set sink_x [expr {$block_x + ($column - $columns / 2) * $pitch_x}]
            set sink_y [expr {$block_y + ($row + $columns / 2) * $pitch_y}]
        }
        $inst setLocation $sink_x $sink_y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
    puts "global place: $domain root gate at its pin with [llength $sinks] ungated registers"
}

# rx's ungated registers
# rx's gate is left to the tree builder, but its registers on the ungated
# clock (monitors, heartbeat, enable and reset synchronizers) are held as a
# block at the middle of the band for global placement. Left free, they went
# to the south strip under P2 and P3 or to the east end, beside the partner
# counts that they sample, and filled strips that the pulse macros' ports and
# the drive wires need.
set rx_gate [$block findInst u_clock_reset_control.u_rx.u_root_gate.u_cell]
set rx_sinks {}
foreach iterm [[[$rx_gate findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $rx_gate && [$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend rx_sinks $inst
    }
}
set columns [expr {int(ceil(sqrt([llength $rx_sinks])))}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch_x [expr {round(8 * $dbu)}]
set pitch_y [expr {round(2.72 * 2 * $dbu)}]
set index 0
foreach inst $rx_sinks {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {$centre_x + ($column - $columns / 2) * $pitch_x}] \
        [expr {$centre_y + ($row - $columns / 2) * $pitch_y}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
}
puts "global place: [llength $rx_sinks] rx ungated registers held at the middle of the band"

# south strip
# The south strip carries port 0 of K6, K7, the boundary memory and the
# pulse macros, and the register port's nets. On the RTL of the tone bus and
# the synchronous gate close, placement filled it under P1 and P2, and the
# first global route found 225 gcell edges there short of tracks. A partial
# blockage holds the strip to 40% of its rows during global placement, which
# left 8% of the die over the detailed router's capacity and no gcell edge
# short of tracks.
set core [$block getCoreArea]
set strip_top [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set strip_top [expr {min($strip_top, [$box yMin])}]
    }
}
set south_strip [create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double($strip_top) / $dbu}]] -max_density 40]

# tone channels of the west columns held to band segments (finding C11)
# Each of the two west columns has a kernel in both rows, so four tones need
# its band. Left free, the placer let their order drift from run to run: on
# the netlist of the late-report change tone 2 went west into column 1 and
# pushed tones 6 and 7 600 to 1,000 um east of K6 and K7, where their kernel
# reads and mixers missed rx. Each of these four tones is now held, for
# global placement only, to a segment of 120,000 um2 of the west band (a
# tone's 95,000 um2 of cells at 0.8), in its kernel's order, the north tone
# above the band's middle and the south one below. The west 60 um stay open
# for the ADC inputs. Only a tone's datapath is held. Its access side (the
# tone bus stage, the frequency word and oscillator phase, and the kernel's
# write port) stays free, since it serves the strip beyond the kernel where
# the write port faces and the bus runs: held in the band with the rest, it
# drew 490 nets over K0 and K1 and the band overflowed, and held in the
# strips too, it filled them to the placement density. Fencing all eight tones pushed the logic that reads every
# tone off the band (runs/tone_placement.rst); the band east of column 1 is
# left to it here.
# Synthesis numbers the gates, so a tone's gates are found by connectivity:
# each named cell seeds a label, its tone or none, and a numbered gate takes
# a tone's label when every labelled cell on its nets of up to 12 pins
# carries that label alone, in nine rounds.
set kernels {}
for {set tone 0} {[set kernel [$block findInst "u_rx_core.g_tone\[$tone\].u_tone_channel.u_kernel_memory.u_macro"]] ne "NULL"} {incr tone} {
    lappend kernels $kernel
}
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach kernel $kernels {
    set box [$kernel getBBox]
    if {[$box yMax] < $core_mid} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set band_mid [expr {($band_bottom + $band_top) / 2}]
set fenced {}
foreach kernel $kernels {
    set box [$kernel getBBox]
    foreach other $kernels {
        set other_box [$other getBBox]
        if {$other ne $kernel && abs([$other_box xMin] - [$box xMin]) < 10 * $dbu} {
            lappend fenced [lsearch $kernels $kernel]
        }
    }
}
set access_side {^(access_|freq|kernel_address|kernel_done|kernel_write|port0_|reply_out_|request_out_|u_kernel_memory\.p0_|phase|readout_freq|first_stage)}
set labels [dict create]
set inst_nets [dict create]
set net_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string index $name 0] ne "_"} {
        set label other
        if {[regexp {^u_rx_core\.g_tone\\\[([0-9]+)\\\]\.u_tone_channel\.(.*)} $name -> tone rest]
                && ![regexp $access_side $rest]} {
            set label $tone
        }
        dict set labels $inst $label
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 12} {
        continue
    }
    set insts {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    dict set net_insts $net $insts
    foreach inst $insts {
        dict lappend inst_nets $inst $net
    }
}
for {set round 0} {$round < 9} {incr round} {
    set found {}
    dict for {inst nets} $inst_nets {
        if {[dict exists $labels $inst]} {
            continue
        }
        set seen {}
        foreach net $nets {
            foreach other [dict get $net_insts $net] {
                if {[dict exists $labels $other]} {
                    set label [dict get $labels $other]
                    if {[lsearch -exact $seen $label] < 0} {
                        lappend seen $label
                    }
                }
            }
        }
        if {[llength $seen] == 1 && [lindex $seen 0] ne "other"} {
            lappend found $inst [lindex $seen 0]
        }
    }
    foreach {inst label} $found {
        dict set labels $inst $label
    }
    puts "global place: labelling round [expr {$round + 1}] labelled [expr {[llength $found] / 2}] gates"
}
set west_edge [expr {[$core xMin] + round(60 * $dbu)}]
set fences {}
foreach tone $fenced {
    set box [[lindex $kernels $tone] getBBox]
    set south [expr {[$box yMax] < $core_mid}]
    set column [lsearch [lsort -integer [lsort -unique [lmap k $kernels {[$k getBBox] xMin}]]] [$box xMin]]
    set width [expr {round(120000.0 * $dbu * $dbu / ($band_mid - $band_bottom))}]
    set left [expr {$west_edge + $column * $width}]
    set right [expr {$left + $width}]
    set region [odb::dbRegion_create $block tone_$tone]
    if {$south} {
        odb::dbBox_create $region $left $band_bottom $right $band_mid
    } else {
        odb::dbBox_create $region $left $band_mid $right $band_top
    }
    set group [odb::dbGroup_create $region tone_$tone]
    set members 0
    dict for {inst label} $labels {
        if {$label eq $tone && [$inst getPlacementStatus] ne "FIRM"} {
            $group addInst $inst
            incr members
        }
    }
    lappend fences $region $group
    puts [format "global place: tone %d held with %d cells to x %.0f to %.0f um of the band's %s half" $tone $members \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {$south ? "south" : "north"}]]
}

# Global placement pads conb_1 and o21ai_0 alone. and2_0 is padded from
# detailed placement on, so that the global placement stays the one whose
# routed timing was measured.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

# The band holds most of the logic, and a density near its own fill keeps a
# tone channel together there. At 0.65 the placer spread multiplier cells
# through the channels into the north strip, and rx lost 0.8 ns on the way.
global_placement -timing_driven -density 0.85

foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach {region group} $fences {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

odb::dbBlockage_destroy $south_strip

write_db $build/global_place.odb
write_def $build/global_place.def
