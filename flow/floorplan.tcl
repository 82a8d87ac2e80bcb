set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
source flow/setup.tcl
read_verilog $build/synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    expr {double($value) / $::dbu}
}

# macros by role
# Kernel and pulse memories carry their tone or line in the first index of
# their instance name. The boundary memory sits in the classifier.
set kernels {}
set pulses {}
set boundary {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match *classifier* $name]} {
        lappend boundary $inst
        continue
    }
    regexp {\[(\d+)} $name -> index
    if {[string match *2kbyte* [$master getName]]} {
        lappend pulses [list $index $inst]
    } else {
        lappend kernels [list $index $inst]
    }
}
set kernels [lmap entry [lsort -integer -index 0 $kernels] {lindex $entry 1}]
set pulses [lmap entry [lsort -integer -index 0 $pulses] {lindex $entry 1}]
set tones [llength $kernels]
if {$tones != $::env(TONES) || [llength $pulses] != $tones / 2 || [llength $boundary] != 1} {
    error "floorplan: found $tones kernel, [llength $pulses] pulse and [llength $boundary] boundary memories for TONES=$::env(TONES)"
}

# rows of macros, west to east, with the pin gap marked
# The north row faces port 1 down into the band (MX), the south row up (R0).
set north [concat [lrange $kernels 0 end-2] gap [lindex $pulses 0]]
set south [concat [lrange $kernels end-1 end] $boundary gap [lrange $pulses 1 end]]

set halo 10.0
set spacing 60.0
set edge_strip 40.0

# The south strip takes port 0 of K6, K7, the boundary memory and P1 to P3
# to the register gap, beside the register port's own nets. At 40 um it ran
# out of tracks under P2 (441 nets across 362 tracks).
set south_strip 70.0
set east_strip 60.0
set sram_grid 6.9
set sram_top 0.8

proc row_length {row gap} {
    set length 0.0
    set previous ""
    foreach item $row {
        if {$item eq "gap"} {
            set length [expr {$length + $gap}]
        } else {
            if {$previous ne "" && $previous ne "gap"} {
                set length [expr {$length + $::spacing}]
            }
            set length [expr {$length + [um [[$item getMaster] getWidth]]}]
        }
        set previous $item
    }
    return $length
}

# Both rows end at one column, so the shorter row gets the wider pin gap.
set row_span [expr {max([row_length $north $spacing], [row_length $south $spacing])}]
set north_gap [expr {$spacing + $row_span - [row_length $north $spacing]}]
set south_gap [expr {$spacing + $row_span - [row_length $south $spacing]}]
set core_width [expr {$row_span + $halo + $east_strip}]

# standard cell area after scan, with taps
# Every flip-flop becomes its scan twin, which the kit names with an s in front.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df.*)$} $name -> library type]} {
        set twin [[ord::get_db] findMaster ${library}s$type]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap_distance 14.0
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share [expr {[um [$tap_master getWidth]] / (2 * $tap_distance)}]

# core height for the utilization target
# Utilization is cell area, taps included, over the core less macros and their
# halos. Only the band height is free, so it follows from the cell area.
set utilization 0.56
set keep_out 0.0
foreach inst [concat $kernels $boundary $pulses] {
    set master [$inst getMaster]
    set keep_out [expr {$keep_out + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}
set west_macros [list [lindex $north 0] [lindex $south 0]]
foreach inst $west_macros {
    set keep_out [expr {$keep_out - $halo * ([um [[$inst getMaster] getHeight]] + 2 * $halo)}]
}
# Placement, the clock tree, hold and antenna repair add cells and sizes.
# The first routed layout grew 16% over the synthesized area with scan and
# taps. A growth of 14% puts the placed design near 54% and the routed one
# near 57%, both within the target's 3 points.
set placement_growth 1.14
set free_area [expr {$cell_area * $placement_growth / ($utilization - $tap_share)}]
set row_height 2.72
set site_width 0.46
set sized_height [expr {($free_area + $keep_out) / $core_width}]
set sized_height [expr {ceil($sized_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The outline was frozen with the RTL at 487 rows, a die of 4002.0 by
# 1335.52 um (5,344,751 um2) under the 5,345,000 um2 limit. The tone bus and
# the second kernel register added 977 flip-flops after the freeze, which
# would size the core 5 rows higher, so the frozen height stands and the
# utilization rises instead.
set core_height [expr {487 * $row_height}]
puts [format "floorplan: the cell area would size the core at %.2f um, frozen at %.2f um" $sized_height $core_height]

# die
set margin_x [expr {11 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site unithd
source $platform/make_tracks.tcl
read_constraints

# macro placement
# Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, where the
# router reached its pins; rows move inward to the next such line.
proc top_on_grid {top direction} {
    set line [expr {floor(($top - $::sram_top) / $::sram_grid)}]
    if {$direction > 0 && $line * $::sram_grid + $::sram_top < $top - 1e-6} {
        set line [expr {$line + 1}]
    }
    expr {round(($line * $::sram_grid + $::sram_top) * 1000) / 1000.0}
}

set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

proc place_row {row gap orientation} {
    set x $::core_left
    set previous ""
    foreach item $row {
        if {$item eq "gap"} {
            set x [expr {$x + $gap}]
            set previous $item
            continue
        }
        if {$previous ne "" && $previous ne "gap"} {
            set x [expr {$x + $::spacing}]
        }
        set master [$item getMaster]
        set height [um [$master getHeight]]
        if {$orientation eq "MX"} {
            set top [top_on_grid [expr {$::core_top - $::edge_strip - $::halo}] -1]
        } else {
            set top [top_on_grid [expr {$::core_bottom + $::south_strip + $::halo + $height}] 1]
        }
        place_macro -macro_name [$item getName] -location [list $x [expr {$top - $height}]] -orientation $orientation -exact
        $item setPlacementStatus FIRM
        set x [expr {$x + [um [$master getWidth]]}]
        set previous $item
    }
}
place_row $north $north_gap MX

# east end of the south row
# The port 0 wires of P2 and P3, P3's port 1 address, line 3's drive data
# and the tx bridge's readback all reach the band through the channel
# between P2 and P3 or the east strip beside P3. On release 1.1 both were
# over the global router's capacity, up to 172% at P3's north-east corner,
# and the global route sent about a dozen nets round P3. The south row's
# slack beyond 117 um of register gap therefore goes to P3's east side,
# which then holds 136 um of rows. With part of it given to the channel
# instead, the global route crowded the register gap and the strip under
# P1 (run record Closure, fourth round). The south pins keep the centre of
# the full gap, so the pin orders stand.
set south_pin_centre [expr {$core_left + [row_length [lrange $south 0 [expr {[lsearch $south gap] - 1}]] $spacing] + $south_gap / 2}]
set east_extra 76.0
set p3 [lindex $south end]
place_row $south [expr {$south_gap - $east_extra}] R0

# band between the rows
set band_bottom 0.0
foreach inst [lrange $south 0 end] {
    if {$inst ne "gap"} {
        set band_bottom [expr {max($band_bottom, [um [[$inst getBBox] yMax]] + $halo)}]
    }
}
set band_top $die_height
foreach inst $north {
    if {$inst ne "gap"} {
        set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]] - $halo)}]
    }
}
puts [format "floorplan: core %.2f x %.2f um, band %.2f um, %d flip-flops, cell area after scan %.0f um2" \
    $core_width $core_height [expr {$band_top - $band_bottom}] $flops $cell_area]
puts [format "floorplan: north gap %.2f um, south gap %.2f um, %.2f um of rows east of P3" $north_gap \
    [expr {$south_gap - $east_extra}] [um [expr {[[$block getCoreArea] xMax] - [[$p3 getBBox] xMax]}]]]

# rows and taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# pins
# Each edge takes its pins in the order of its file under flow/pins, from
# west to east or from south to north, centred on its span.
proc pin_list {file} {
    set names {}
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $line
        }
    }
    close $channel
    return $names
}

proc edge_span {edge} {
    if {$edge eq "west" || $edge eq "east"} {
        return [expr {($::band_bottom + $::band_top) / 2}]
    }
    if {$edge eq "north"} {
        set row $::north
    } else {
        set row $::south
    }
    if {$edge eq "south"} {
        return $::south_pin_centre
    }
    set index [lsearch $row gap]
    set left [um [[[lindex $row [expr {$index - 1}]] getBBox] xMax]]
    set right [um [[[lindex $row [expr {$index + 1}]] getBBox] xMin]]
    return [expr {($left + $right) / 2}]
}

set placed {}
foreach edge {west east north south} {
    set names [pin_list flow/pins/$edge.txt]
    if {$edge eq "west" || $edge eq "east"} {
        set layer met3
        set pitch [expr {2 * 0.68}]
        set offset 0.34
    } else {
        set layer met2
        set pitch [expr {2 * 0.46}]
        set offset 0.23
    }
    set centre [edge_span $edge]
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set first [expr {$offset + round(($first - $offset) / ($pitch / 2)) * ($pitch / 2)}]
    set position $first
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: flow/pins/$edge.txt names $name, which is no port"
        }
        if {[dict exists $placed $name]} {
            error "floorplan: $name is placed twice"
        }
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set placed $name $edge
        set position [expr {$position + $pitch}]
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        error "floorplan: port [$bterm getName] is in no pin file"
    }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
