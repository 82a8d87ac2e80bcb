read_db $::env(FLOW_BUILD)/power.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flip-flops to scan flip-flops
# Each kit flip-flop has a scan twin named with an s in front, with the same
# pins and SCD and SCE added. A new instance takes the old one's connections
# and then its name, so registers keep the names of synthesis.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df.*)$} $name -> library type]} {
        continue
    }
    set twin [$db findMaster ${library}s$type]
    if {$twin eq "NULL"} {
        error "scan swap: $name has no scan twin"
    }
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${old_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set scan_iterm [$scan_inst findITerm [[$iterm getMTerm] getName]]
        $scan_iterm connect $net
        if {[$iterm isSpecial]} {
            $scan_iterm setSpecial
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
}
puts "scan swap: $swapped flip-flops"

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
