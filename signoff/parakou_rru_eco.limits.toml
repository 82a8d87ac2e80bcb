kind = "block"
kit = "sky130hd"
# ceiling: twice the planned 85,000
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 8.888

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.888
uncertainty_ns = [0.05, 0.267]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# source-synchronous: the ADC's data is timed against rx_clk at the pin
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0

# sustained workload: rx_clk cycles per back-to-back 256-sample readout
[[goal]]
figure = "bench_readout_cycles"
max = 256

# 20 rx_clk plus 8 tx_clk cycles at the signed-off periods
[[goal]]
figure = "bench_feedback_ns"
max = 257.76

[[goal]]
figure = "bench_stopped_access_cycles"
max = 64

[[goal]]
figure = "bench_clock_stops_min"
min = 20

# outline frozen with the RTL: 4002.0 x 1335.5 um, sized for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 5345000
