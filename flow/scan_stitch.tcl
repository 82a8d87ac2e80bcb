read_db $::env(FLOW_BUILD)/global_place.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# chains per domain, in the order of scan_in and scan_out
set chains {rx_clk 12 tx_clk 2 reg_clk 2}

# clock domain of a flip-flop
# The clock pin is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# A synchronizer's first stage may feed its second stage and nothing else,
# so the pair is stitched as one unit, first stage first.
proc second_stage {inst} {
    if {![string match *first_stage* [$inst getName]]} {
        return ""
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![string match *second_stage* [$other getName]]} {
        return ""
    }
    return $other
}

set units {}
set paired {}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set second [second_stage $inst]
    if {$second ne ""} {
        dict set paired [$second getName] 1
        dict set units [$inst getName] [list $inst $second]
    }
}
set domains {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
        continue
    }
    if {[dict exists $units $name]} {
        set members [dict get $units $name]
    } else {
        set members [list $inst]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $members]
}

# cells left driving nothing
proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# stitching by location
# A domain's flip-flops are cut into vertical slices of equal count, one a
# chain, and each slice is walked in rows of 20 um, turning at each row end.
set row [expr {20 * $dbu}]
set first_chain 0
set summary {}
foreach {clock count} $chains {
    set members [lsort -integer -index 0 [dict get $domains $clock]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set rows {}
        foreach unit $slice {
            dict lappend rows [expr {[lindex $unit 1] / $row}] $unit
        }
        set order {}
        set turn 0
        foreach band [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 0 [dict get $rows $band]]
            if {$turn} {
                set line [lreverse $line]
            }
            set turn [expr {!$turn}]
            foreach unit $line {
                lappend order {*}[lindex $unit 2]
            }
        }

        set index [expr {$first_chain + $chain}]
        set port [$block findBTerm "scan_in\[$index\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $port connect $previous
        }
        foreach inst $order {
            set kept [$previous isDoNotTouch]
            $previous setDoNotTouch 0
            [$inst findITerm SCD] connect $previous
            $previous setDoNotTouch $kept
            set previous [[$inst findITerm Q] getNet]
        }

        # The RTL ties scan_out low through a buffer, which goes with its
        # tie cell once nothing reads them.
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unread $tie_net
        lappend summary "scan_in\[$index\] $clock [llength $order]"
    }
    incr first_chain $count
}
puts "scan stitch: [join $summary {, }]"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
