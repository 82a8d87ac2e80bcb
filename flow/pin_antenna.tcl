set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach view $::env(SRAM_LEFS) {
    read_lef $view
}
read_def $::env(EXTRACT_DEF)

# nets into macro inputs, each checked alone
set report [open $::env(ANTENNA_REPORT) w]
set checked 0
set flagged 0
foreach net [[ord::get_db_block] getNets] {
    set macro_input 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            set macro_input 1
        }
    }
    if {!$macro_input || [$net getWire] eq "NULL"} {
        continue
    }
    incr checked
    if {[check_antennas -net [$net getName] -report_file $::env(ANTENNA_REPORT).net] > 0} {
        incr flagged
        set single [open $::env(ANTENNA_REPORT).net r]
        puts $report [read $single]
        close $single
    }
}
close $report
puts "pin antenna: $checked nets into macro inputs checked, $flagged over a ratio"
