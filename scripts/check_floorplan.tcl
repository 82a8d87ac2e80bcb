set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set pins_dir $::env(CHECK_PINS)
set orders_dir $::env(CHECK_ORDERS)
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    expr {double($value) / $::dbu}
}

set passed 0
set failed 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] {
            puts "    $problem"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

set core [$block getCoreArea]
set macros {}
set taps_and_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set taps_and_cells [expr {$taps_and_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# macro keep-outs: 10 um halos, 60 um apart, inside the core
set halo 10.0
set spacing 60.0
set problems {}
set keep_out 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
    set keep_out [expr {$keep_out + ($x1 - $x0) * ($y1 - $y0)}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($dx, $dy) < round($spacing * $dbu)} {
            lappend problems "[$inst getName] is [format %.2f [um [expr {max($dx, $dy)}]]] um from [$other getName]"
        }
    }
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
            [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            lappend problems "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}
verdict "macro keep-outs" $problems

# macro rows: orientation, edge strips and the 6.9 um rule
# North macros face port 1 down into the band (MX), south ones up (R0).
set problems {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west [$core xMax]
foreach inst $macros {
    set west [expr {min($west, [[$inst getBBox] xMin])}]
}
if {$west != [$core xMin]} {
    lappend problems "the westmost macros stand [format %.2f [um [expr {$west - [$core xMin]}]]] um from the core edge"
}
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box yMin] + [$box yMax] > 2 * $middle} {
        set wanted MX
        set strip [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
        set wanted R0
        set strip [um [expr {[$box yMin] - [$core yMin]}]]
    }
    if {$orient ne $wanted} {
        lappend problems "[$inst getName] is $orient, not $wanted"
    }
    if {$strip < 40 + $halo - 1e-6} {
        lappend problems "[$inst getName] leaves [format %.2f $strip] um to its edge"
    }
    if {[um [expr {[$core xMax] - [$box xMax]}]] < 60 + $halo - 1e-6} {
        lappend problems "[$inst getName] leaves under 60 um of rows at the east edge"
    }
    set offset [expr {fmod([um [$box yMax]] - 0.8, 6.9)}]
    if {min($offset, 6.9 - $offset) > 0.003} {
        lappend problems "[$inst getName] has its top [format %.3f $offset] um off the 6.9 um rule"
    }
}
set tones $::env(TONES)
set north_count [llength [lsearch -all -exact [lmap inst $macros {$inst getOrient}] MX]]
if {[llength $macros] != $tones * 3 / 2 + 1 || $north_count != $tones - 1} {
    lappend problems "[llength $macros] macros with $north_count in the north row, for TONES=$tones"
}
verdict "macro rows" $problems

# utilization: cells and taps over the core less macros and halos
set free [expr {[um [$core dx]] * [um [$core dy]] - $keep_out}]
set utilization [expr {$taps_and_cells / $free}]
set problems {}
if {abs($utilization - 0.56) > 0.03} {
    lappend problems [format "utilization %.1f%% is outside 56%% +-3" [expr {100 * $utilization}]]
}
puts [format "utilization: %.0f um2 of cells and taps over %.0f um2, %.1f%%" $taps_and_cells $free [expr {100 * $utilization}]]
verdict "utilization" $problems

# pin sides and order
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

set die [$block getDieArea]
set problems {}
set listed {}
foreach edge {west east north south} {
    set last ""
    foreach name [pin_list $pins_dir/$edge.txt] {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "$edge.txt names $name, which is no port"
            continue
        }
        set box [$bterm getBBox]
        switch $edge {
            west { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
            east { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
            south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
            north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
        }
        if {!$on} {
            lappend problems "$name is not on the $edge edge"
        } elseif {$last ne "" && $along <= $last} {
            lappend problems "$name is out of the order of $edge.txt"
        }
        set last $along
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $listed [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend problems "[$bterm getName] is in no pin file"
    }
}
verdict "pin sides" $problems

# pin orders of the neighbours
# Each edge holds exactly the pins of its committed order, in that order, on
# the same layer and centred within 1 nm of the same position.
set problems {}
set layout_edges {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    foreach edge {west east south north} {
        switch $edge {
            west { set on [expr {[$box xMin] == [$die xMin]}] }
            east { set on [expr {[$box xMax] == [$die xMax]}] }
            south { set on [expr {[$box yMin] == [$die yMin]}] }
            north { set on [expr {[$box yMax] == [$die yMax]}] }
        }
        if {$on} {
            if {$edge in {west east}} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
            dict lappend layout_edges $edge [list [$bterm getName] $layer $centre]
            break
        }
    }
}
foreach edge {west east south north} {
    set committed {}
    set channel [open $orders_dir/$edge.txt r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend committed $line
        }
    }
    close $channel
    set layout [lsort -real -index 2 [dict get $layout_edges $edge]]
    if {[llength $layout] != [llength $committed]} {
        lappend problems "$edge edge has [llength $layout] pins, $edge.txt [llength $committed]"
    }
    foreach pin $layout wanted $committed {
        lassign $pin name layer centre
        lassign $wanted wanted_name wanted_layer wanted_centre
        if {$name ne $wanted_name || $layer ne $wanted_layer || $wanted_centre eq "" || abs($centre - $wanted_centre) > 0.001} {
            lappend problems "$edge: $name $layer [format %.3f $centre] where $edge.txt has $wanted"
        }
    }
}
verdict "pin orders" $problems

# routing layers: signals on met1 to met4, met5 for power only
set problems {}
set setup [open flow/setup.tcl r]
if {![regexp -- {set_routing_layers -signal met1-met4 -clock (met\d)-met4} [read $setup]]} {
    lappend problems "flow/setup.tcl does not route signals and clocks on met1 to met4 at most"
}
close $setup
set allowed {met1 met2 met3 met4}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $layer ni $allowed} {
                lappend problems "pin [$bterm getName] is on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
            if {$layer ni $allowed && $layer ne ""} {
                lappend problems "net [$net getName] has wires on $layer"
            }
        }
    }
}
verdict "routing layers" $problems

# scan chains
# Each chain runs from scan_in[i] through SCD and Q to scan_out[i], through
# buffers and inverters only. Chains 0 to 11 are on rx_clk, 12 and 13 on tx_clk, 14 and
# 15 on reg_clk.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} [$master getName]]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                        set next [$pin getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set domains {rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk tx_clk tx_clk reg_clk reg_clk}
set problems {}
set on_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set ending ""
    while {1} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ending $load
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {$ending ne "" || [llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend problems "chain $index meets [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $index
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$ending eq ""} {
        lappend problems "chain $index does not reach scan_out\[$index\]"
        continue
    }
    set wanted [lindex $domains $index]
    foreach inst $flops {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ne $wanted} {
            lappend problems "chain $index holds [$inst getName] on $clock, not $wanted"
        }
        if {[[$inst findITerm SCE] getNet] ne "NULL"} {
            set enable [clock_port [[$inst findITerm SCE] getNet]]
            if {$enable ne "scan_en"} {
                lappend problems "[$inst getName] takes SCE from $enable"
            }
        }
    }
    # a synchronizer's first stage may feed its second stage alone, so it
    # never ends a chain
    foreach inst $flops {
        set name [$inst getName]
        if {![string match *u_sync_*.first_stage* $name] && ![string match *u_reset_*.first_stage* $name]} {
            continue
        }
        set readers [lsort -unique [lmap load [loads_through_buffers [[$inst findITerm Q] getNet]] {
            expr {[$load getTypeName] eq "dbBTerm" ? [$load getName] : [[$load getInst] getName]}
        }]]
        if {[llength $readers] != 1 || ![string match *second_stage* [lindex $readers 0]]} {
            lappend problems "chain $index: synchronizer stage $name feeds [join $readers {, }]"
        }
    }
    puts "chain $index: $wanted, [llength $flops] flip-flops"
}
if {[dict size $on_chain] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $on_chain]}] scan flip-flops are on no chain"
}
verdict "scan chains" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
