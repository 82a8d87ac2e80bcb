set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster [$block getName]]
if {$master eq "NULL"} {
    puts "FAIL abstract: no macro [$block getName]"
    exit 1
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

proc boxes {shapes} {
    lsort [lmap box $shapes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# outline
set die [$block getDieArea]
set problems {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "macro is [$master getWidth] x [$master getHeight], die is [$die dx] x [$die dy]"
}
if {[$master getType] ne "BLOCK"} {
    lappend problems "macro class is [$master getType]"
}
verdict "outline" $problems

# signal pins: name, direction, layer and shape as in the layout
set problems {}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        lappend problems "[$bterm getName] has no pin in the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend problems "[$bterm getName] is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
    set layout [boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
    set abstract [boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {$layout ne $abstract} {
        lappend problems "[$bterm getName] is $abstract in the abstract and $layout in the layout"
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra != 0} {
    lappend problems "the abstract has $extra pins more than the layout"
}
puts "abstract: $signals signal pins"
verdict "signal pins" $problems

# supply pins: exactly the met5 straps of each net
set problems {}
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                lappend straps $box
            }
        }
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "$name has no pin in the abstract"
        continue
    }
    set abstract [boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {[boxes $straps] ne $abstract} {
        lappend problems "$name has [llength $abstract] shapes in the abstract for [llength $straps] met5 straps"
    }
    puts "abstract: $name on [llength $abstract] met5 straps"
}
verdict "supply pins" $problems

# obstructions: met1 to met4 closed over the die, met5 open
set problems {}
set closed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "met5"} {
        lappend problems "met5 obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend closed $layer
    }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $closed} {
        lappend problems "$layer is not closed over the die"
    }
}
puts "abstract: closed layers [lsort -unique $closed]"
verdict "obstructions" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
