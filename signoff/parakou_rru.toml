include = ["signoff/parakou_rru.limits.toml", "signoff/parakou_rru.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/parakou_rru.gds"

[[mode]]
name = "func"
sdc = ["constraints/parakou_rru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parakou_rru_shift.sdc"]

# The layout is made with copies of the SRAM LEFs that give each input pin a
# gate area for antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM Liberty asks for 0.04 ns at address and mask pins, which no sky130hd cell drives. The SDC's design limit of 0.75 ns holds them instead."

# The functional ports keep their budgets in shift mode, so that every path
# from and to them is timed there too.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "drv_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# In test mode the tester drives the chip reset like a scan input.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

# crossings
[[crossing]]
scheme = "reset"
from = ["*.u_monitor_a.absent", "*.u_monitor_b.absent"]
to = ["*.u_reset_gate.first_stage", "*.u_reset_gate.second_stage"]
modes = ["func"]
reason = "a partner's clock monitor asserts the reset synchronizer that clears the domain's open level, which asserts the domain reset, when it finds the domain's clock stopped, and the synchronizer releases on its own clock. The domain reset synchronizer is driven from registers of its own clock, and the gate enable is closed through a two-flop synchronizer of that level"
[[crossing]]
scheme = "synchroniser"
from = ["*.u_heartbeat.gray"]
reason = "8-bit Gray heartbeat counts, sampled by the two-flop synchronizers of the partner domains' clock monitors"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_monitor_a.stopped", "*.u_monitor_b.stopped", "*.u_monitor_a.absent", "*.u_monitor_b.absent"]
reason = "monitor levels on a partner clock, which the partner synchronizes before they act on its reset release"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.clock_control", "*.released", "u_clock_reset_control.*.stopped_on_request", "*.reset_count_gray"]
reason = "stop requests, release and stop status levels and Gray reset counts, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_sender.req", "*.u_receiver.ack"]
reason = "four-phase request and acknowledge levels of the register and pulse channels"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray pointers of the result FIFO"

[[crossing]]
scheme = "qualified"
from = ["*.u_sender.req_data"]
reason = "request words are held from before the request rises until its acknowledge is seen, and are taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*.u_receiver.ack_reply", "*.u_receiver.ack_aborted"]
reason = "replies are held from before the acknowledge rises until the request falls, and are taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage"]
reason = "FIFO entries are written before the Gray write pointer that announces them and read only below the synchronized pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode every asynchronous reset follows rst_n through the test muxes, and the tester drives rst_n against the shift clocks with the scan inputs' budget"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched into 16 chains after global placement"

# The workload run marks the window of sustained traffic. The grid is fed at
# the west and east ends of its met5 straps, listed in the included
# parakou_rru.power.toml that the power grid stage writes.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
