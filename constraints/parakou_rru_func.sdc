source /opt/signoff/sdc.tcl

# clocks
create_clock -name rx_clk -period 8.888 [get_ports rx_clk]
create_clock -name tx_clk -period 10.0 [get_ports tx_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.267 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks tx_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# Scan shift and test mode are off in functional operation, so scan muxes take
# D, clock gates follow their enables and resets come from the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# adc
# The ADC forwards rx_clk with its data, so the budget counts from rx_clk at
# its pin rather than from the mean arrival at the registers.
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock rx_clk -max 4.0 $adc_inputs
set_input_delay -clock rx_clk -min 0.0 $adc_inputs

# triggers and re-measurement requests
set rx_registers [at_mean_arrival rx_clk]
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

# crossings
# Registers are found by clock and by the names that the crossing modules
# give them: first stages of two-flop synchronizers, the stages of reset
# synchronizers, the request words of handshake senders, the replies of
# handshake receivers and the result FIFO.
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
# Before synthesis a register's asynchronous pins are RESET and SET.
set reset_stages {*u_reset_*.first_stage* *u_reset_*.second_stage*}
set rx_resets [register_pins [crossing_registers rx_clk $reset_stages] {RESET_B SET_B RESET SET}]
set tx_resets [register_pins [crossing_registers tx_clk $reset_stages] {RESET_B SET_B RESET SET}]
set reg_resets [register_pins [crossing_registers reg_clk $reset_stages] {RESET_B SET_B RESET SET}]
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

# A partner's clock monitor asserts a domain's reset synchronizers
# asynchronously once it finds that domain's clock stopped. Only the
# assertion crosses, since each synchronizer releases on its own clock.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {tx_clk reg_clk}] -to $rx_resets
set_false_path -hold -from [get_clocks {tx_clk reg_clk}] -to $rx_resets
# reset requests into tx_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {rx_clk reg_clk}] -to $tx_resets
set_false_path -hold -from [get_clocks {rx_clk reg_clk}] -to $tx_resets
# reset requests into reg_clk, as above
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to $reg_resets
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to $reg_resets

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
# rst_n is asynchronous and reaches only the reset synchronizers, which
# release their domains on their own clocks. One rx period bounds its
# assertion everywhere, and it has no hold check.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# The tester holds scan_in still in functional mode and nothing reads
# scan_out, so both only get the asynchronous bound.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 8.888 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# slew
# The SRAMs' Liberty asks for 0.04 ns at their address and mask pins, which no
# cell drives. The flow reads a copy without that limit, and this design limit
# holds those pins instead.
set_max_transition 0.75 [current_design]
