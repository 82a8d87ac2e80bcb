[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang clock_gate_model.sv gray_counter.sv sync_2ff.sv reset_synchronizer.sv clock_monitor.sv domain_control.sv domain_control_mutant.sv settle_count.sv --top settle_count_miter
prep -top settle_count_miter

[files]
tests/proofs/clock_gate_model.sv
rtl/gray_counter.sv
rtl/sync_2ff.sv
rtl/reset_synchronizer.sv
rtl/clock_monitor.sv
rtl/domain_control.sv
build/proof/mutants/domain_control_mutant.sv
tests/proofs/settle_count.sv
