[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang clock_gate_model.sv gray_counter.sv sync_2ff.sv reset_synchronizer.sv clock_monitor.sv domain_control.sv readout_controller.sv trigger_ready.sv --top trigger_ready_check
prep -top trigger_ready_check

[files]
tests/proofs/clock_gate_model.sv
rtl/gray_counter.sv
rtl/sync_2ff.sv
rtl/reset_synchronizer.sv
rtl/clock_monitor.sv
rtl/domain_control.sv
rtl/readout_controller.sv
tests/proofs/trigger_ready.sv
