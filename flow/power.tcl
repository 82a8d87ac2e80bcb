read_db $::env(FLOW_BUILD)/floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met5 straps are fed only at their west and east ends, about 4 mm apart,
# so each rail needs at least 42 um of met5 across the height for a 3% drop.
# Straps of 3.2 um every 54.4 um give about 70 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# The macros bring their supply rings up to met4, so the met5 straps that
# cross them take vias down at each ring edge.
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $name ni $srams} {
        lappend srams $name
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# met5 per rail and the feed points at the strap ends
# Only straps that run from the west to the east edge count. The feed points
# go to a sign-off include, which make power-sources copies into signoff/.
set sources [open $build/parakou_rru.power.toml w]
puts $sources "# Written by flow/power.tcl: the west and east ends of each met5 strap that"
puts $sources "# spans the die, where the top level feeds the grid."
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set total 0.0
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$box xMin] > [[$block getDieArea] xMin] || [$box xMax] < [[$block getDieArea] xMax]} {
                continue
            }
            set width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
            set total [expr {$total + $width}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            lappend points [format {    ["met5", %.1f, %.2f],} [expr {double([$box xMin]) / $dbu + 1.0}] $y]
            lappend points [format {    ["met5", %.1f, %.2f],} [expr {double([$box xMax]) / $dbu - 1.0}] $y]
        }
    }
    puts [format "power: %s has %.1f um of met5 across the height in %d straps" $net $total [expr {[llength $points] / 2}]]
    puts $sources "sources.$net = \["
    puts $sources [join $points \n]
    puts $sources "\]"
}
close $sources

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
write_def $build/power.def
