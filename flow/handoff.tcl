set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set views $::env(HANDOFF_DIR)
set top $::env(TOP)
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(FLOW_BUILD)/final.def
set block [ord::get_db_block]

# netlists
# The plain netlist leaves out fill, taps and decaps, as the flow's own does.
# The one with supplies keeps taps and decaps, which the layout's LVS sees.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} $views/$top.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $views/$top.pwr.v

# parasitics, maximum RC for ss and minimum RC for ff
extract_parasitics -ext_model_file $rules.max.calibre -for_timing
write_spef $views/$top.ss.spef
extract_parasitics -ext_model_file $rules.min.calibre -for_timing
write_spef $views/$top.ff.spef

# abstract
# The grid's met5 straps become the supply pins over their whole length, so
# the chip's grid can join them anywhere. Their shapes and the via4 cuts under
# them leave the special wiring, which keeps met5 free of obstructions while
# met1 to met4 are blocked over the whole die. This edits the session only,
# after the extractions, which saw the straps.
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getTopLayer] eq $met5} {
                    odb::dbSBox_destroy $box
                }
            } elseif {[$box getTechLayer] eq $met5} {
                odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                odb::dbSBox_destroy $box
                incr straps
            }
        }
    }
    $bpin setPlacementStatus FIRM
    puts "handoff: $name has $straps met5 straps as pins"
}
write_abstract_lef -bloat_occupied_layers $views/$top.lef
