[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang clock_gate_model.sv gray_counter.sv sync_2ff.sv reset_synchronizer.sv clock_monitor.sv domain_control.sv handshake_receiver.sv handshake_receiver_mutant.sv request_sync.sv --top request_sync_miter
prep -top request_sync_miter

[files]
tests/proofs/clock_gate_model.sv
rtl/gray_counter.sv
rtl/sync_2ff.sv
rtl/reset_synchronizer.sv
rtl/clock_monitor.sv
rtl/domain_control.sv
rtl/handshake_receiver.sv
build/proof/mutants/handshake_receiver_mutant.sv
tests/proofs/request_sync.sv
