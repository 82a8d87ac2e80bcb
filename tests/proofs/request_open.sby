[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang clock_gate_model.sv tone_channel_stub.sv classifier_stub.sv gray_counter.sv sync_2ff.sv reset_synchronizer.sv clock_monitor.sv domain_control.sv handshake_sender.sv handshake_receiver.sv register_crossing.sv pulse_channel.sv adc_capture.sv readout_controller.sv reset_sequencer.sv record_writer.sv rx_bridge.sv rx_core.sv reset_sequencer_mutant.sv request_open.sv --top request_open_proof
prep -top request_open_proof

[files]
tests/proofs/clock_gate_model.sv
tests/proofs/tone_channel_stub.sv
tests/proofs/classifier_stub.sv
rtl/gray_counter.sv
rtl/sync_2ff.sv
rtl/reset_synchronizer.sv
rtl/clock_monitor.sv
rtl/domain_control.sv
rtl/handshake_sender.sv
rtl/handshake_receiver.sv
rtl/register_crossing.sv
rtl/pulse_channel.sv
rtl/adc_capture.sv
rtl/readout_controller.sv
rtl/reset_sequencer.sv
rtl/record_writer.sv
rtl/rx_bridge.sv
rtl/rx_core.sv
build/proof/mutants/reset_sequencer_mutant.sv
tests/proofs/request_open.sv
