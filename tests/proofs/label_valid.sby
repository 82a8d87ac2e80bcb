[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog sram_macro_stub.v
read_slang sram_256x32.sv classifier.sv label_valid.sv --top classifier
prep -top classifier

[files]
tests/proofs/sram_macro_stub.v
rtl/sram_256x32.sv
rtl/classifier.sv
tests/proofs/label_valid.sv
