source /opt/signoff/sdc.tcl

# clocks
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# Scan muxes take SCD, every clock gate is open and every asynchronous reset
# follows rst_n while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# functional ports
# The functional ports keep their budgets while the chains shift, so that
# every path from and to them is timed in this mode too.

# adc
# In shift mode the ADC budget counts from the mean arrival like the others.
set rx_registers [at_mean_arrival rx_clk]
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$rx_registers -max 4.0 $adc_inputs
set_input_delay {*}$rx_registers -min 0.0 $adc_inputs

# triggers and re-measurement requests
set seq_inputs [get_ports {seq_trig_valid seq_trig_tag[*] seq_trig_set[*] seq_trig_reset}]
set seq_outputs [get_ports {seq_trig_ready seq_meas_valid seq_meas_qubits[*]}]
set_input_delay {*}$rx_registers -max 4.4 $seq_inputs
set_input_delay {*}$rx_registers -min 0.0 $seq_inputs
set_output_delay {*}$rx_registers -max 4.4 $seq_outputs
set_output_delay {*}$rx_registers -min 0.0 $seq_outputs

# drive samples
set tx_registers [at_mean_arrival tx_clk]
set drv_outputs [get_ports {drv_valid[*] drv_data[*]}]
set_output_delay {*}$tx_registers -max 4.5 $drv_outputs
set_output_delay {*}$tx_registers -min 0.0 $drv_outputs

# register port and result records
set reg_registers [at_mean_arrival reg_clk]
set reg_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] res_ready}]
set reg_outputs [get_ports {csr_ack csr_rdata[*] csr_err res_valid res_data[*]}]
set_input_delay {*}$reg_registers -max 9.0 $reg_inputs
set_input_delay {*}$reg_registers -min 0.0 $reg_inputs
set_output_delay {*}$reg_registers -max 9.0 $reg_outputs
set_output_delay {*}$reg_registers -min 0.0 $reg_outputs

# scan chains, 12 on rx_clk, 2 on tx_clk and 2 on reg_clk
set rx_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set tx_chains [get_ports {scan_in[12] scan_in[13]}]
set reg_chains [get_ports {scan_in[14] scan_in[15]}]
set rx_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set tx_chain_ends [get_ports {scan_out[12] scan_out[13]}]
set reg_chain_ends [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$rx_registers -max 20.0 $rx_chains
set_input_delay {*}$rx_registers -min 0.0 $rx_chains
set_input_delay {*}$tx_registers -max 20.0 $tx_chains
set_input_delay {*}$tx_registers -min 0.0 $tx_chains
set_input_delay {*}$reg_registers -max 20.0 $reg_chains
set_input_delay {*}$reg_registers -min 0.0 $reg_chains
set_output_delay {*}$rx_registers -max 20.0 $rx_chain_ends
set_output_delay {*}$rx_registers -min 0.0 $rx_chain_ends
set_output_delay {*}$tx_registers -max 20.0 $tx_chain_ends
set_output_delay {*}$tx_registers -min 0.0 $tx_chain_ends
set_output_delay {*}$reg_registers -max 20.0 $reg_chain_ends
set_output_delay {*}$reg_registers -min 0.0 $reg_chain_ends

# crossings
# Registers are found by clock and by the names that the crossing modules
# give them: first stages of two-flop synchronizers, the request words of
# handshake senders, the replies of handshake receivers and the result FIFO.
# No clock monitor reaches a reset synchronizer here, since every reset
# follows rst_n in shift mode.
proc crossing_registers {clock patterns} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc register_pins {cells names} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact $names [lindex [split [get_full_name $pin] /] end]] >= 0} {
                lappend found $pin
            }
        }
    }
    return $found
}

set synchronizers {*u_sync_*.first_stage*}
set held_words {*u_sender.req_data* *u_receiver.ack_reply* *u_receiver.ack_aborted* *u_result_fifo.storage*}

set rx_synchronizers [register_pins [crossing_registers rx_clk $synchronizers] D]
set tx_synchronizers [register_pins [crossing_registers tx_clk $synchronizers] D]
set reg_synchronizers [register_pins [crossing_registers reg_clk $synchronizers] D]
set rx_held [crossing_registers rx_clk $held_words]
set tx_held [crossing_registers tx_clk $held_words]
set reg_held [crossing_registers reg_clk $held_words]

# A synchronizer's first stage samples a foreign clock's register and may go
# metastable by design. One rx period bounds the wire, and hold is not checked.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {tx_clk reg_clk}] -to $rx_synchronizers
set_false_path -hold -from [get_clocks {tx_clk reg_clk}] -to $rx_synchronizers
# first stages on tx_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {rx_clk reg_clk}] -to $tx_synchronizers
set_false_path -hold -from [get_clocks {rx_clk reg_clk}] -to $tx_synchronizers
# first stages on reg_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to $reg_synchronizers
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to $reg_synchronizers

# Request words, replies and FIFO entries are written before the request,
# acknowledge or Gray pointer that announces them, and hold until the other
# side has taken them. Only their wire delay is bounded.
set_max_delay 8.888 -ignore_clock_latency -from $rx_held -to [get_clocks {tx_clk reg_clk}]
set_false_path -hold -from $rx_held -to [get_clocks {tx_clk reg_clk}]
# held words from tx_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from $tx_held -to [get_clocks {rx_clk reg_clk}]
set_false_path -hold -from $tx_held -to [get_clocks {rx_clk reg_clk}]
# held words from reg_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from $reg_held -to [get_clocks {rx_clk tx_clk}]
set_false_path -hold -from $reg_held -to [get_clocks {rx_clk tx_clk}]

# chip reset
# In test mode rst_n reaches every reset pin through the test muxes, and the
# tester drives it like a scan input. It gets the scan inputs' budget, so
# recovery and removal are timed against the shift clocks.
set_input_delay {*}$rx_registers -max 20.0 [get_ports rst_n]
set_input_delay {*}$rx_registers -min 0.0 [get_ports rst_n]

# slew
# The SRAMs' Liberty asks for 0.04 ns at their address and mask pins, which no
# cell drives. The flow reads a copy without that limit, and this design limit
# holds those pins instead.
set_max_transition 0.75 [current_design]
