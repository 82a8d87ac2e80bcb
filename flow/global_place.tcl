read_db $::env(FLOW_BUILD)/scan_swap.odb
source flow/setup.tcl
read_constraints
keep_synchronizers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# channels between SRAMs
# The placer fills the narrow channels between neighbouring macros of a row,
# and global routing then overflows at their mouths. A soft blockage keeps
# them for wires and buffers. The wide register gap stays open for logic.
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

# Global placement pads conb_1 and o21ai_0 alone. and2_0 is padded from
# detailed placement on, so that the global placement stays the one whose
# routed timing was measured.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

# The band holds most of the logic, and a density near its own fill keeps a
# tone channel together there. At 0.65 the placer spread multiplier cells
# through the channels into the north strip, and rx lost 0.8 ns on the way.
global_placement -timing_driven -density 0.85

write_db $build/global_place.odb
write_def $build/global_place.def
