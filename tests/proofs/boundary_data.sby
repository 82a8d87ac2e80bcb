[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog sram_macro_stub.v
read_slang clock_gate_model.sv gray_counter.sv sync_2ff.sv reset_synchronizer.sv clock_monitor.sv domain_control.sv handshake_sender.sv handshake_receiver.sv register_crossing.sv adc_capture.sv nco_table.sv sum_of_products.sv sram_256x32.sv tone_channel.sv readout_controller.sv classifier.sv reset_sequencer.sv record_writer.sv rx_bridge.sv rx_core.sv boundary_data.sv --top boundary_data_proof
prep -top boundary_data_proof

[files]
tests/proofs/sram_macro_stub.v
tests/proofs/clock_gate_model.sv
rtl/gray_counter.sv
rtl/sync_2ff.sv
rtl/reset_synchronizer.sv
rtl/clock_monitor.sv
rtl/domain_control.sv
rtl/handshake_sender.sv
rtl/handshake_receiver.sv
rtl/register_crossing.sv
rtl/adc_capture.sv
rtl/nco_table.sv
rtl/sum_of_products.sv
rtl/sram_256x32.sv
rtl/tone_channel.sv
rtl/readout_controller.sv
rtl/classifier.sv
rtl/reset_sequencer.sv
rtl/record_writer.sv
rtl/rx_bridge.sv
rtl/rx_core.sv
tests/proofs/boundary_data.sv
