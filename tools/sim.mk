# gate-level simulation of the netlists
SCAN_NETLIST ?= build/scan/placed.v
SCAN_REPORT ?= build/flow/scan_stitch.log
XCHECK_NETLIST ?= build/flow/synth.v

SIM_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS = $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

# The kit models run without their specify blocks. A unit delay on each
# register output keeps zero-delay clock trees free of races.
SIM_OPTIONS = -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify

SCAN_OUT = build/scan/$(basename $(notdir $(SCAN_NETLIST)))
XCHECK_OUT = build/scan/xcheck_$(basename $(notdir $(XCHECK_NETLIST)))

.PHONY: scan-sim scan-sim-case scan-sim-macro-case xcheck-sim xcheck-sim-case

# testbench on the RTL, for runs outside sign-off's twelve; the memory models' read and write lines are dropped
BENCH_FILES = model/parakou_rru_ref_pkg.sv tb/parakou_rru_tb_pkg.sv tb/parakou_rru_tb.sv
BENCH_SIM = $(SIM) sim $(SIM_OPTIONS) -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v \
	$(SRAMS:%=$(SRAM_DIR)/verilog/%.v) $(RTL) $(BENCH_FILES) +incdir+tb --timescale 1ns/1ps --top parakou_rru_tb
BENCH_QUIET = grep -v -E "^ +[0-9]+ (Reading|Writing) "

# late-report bench on the RTL, one thread a run
LATE_FILES = model/parakou_rru_ref_pkg.sv tb/parakou_rru_tb_pkg.sv tests/late_report/late_report_tb.sv
LATE_SIM = $(SIM) sim --threads 1 --build-threads 1 $(SIM_OPTIONS) -v $(SIM_CELLS)/primitives.v \
	-v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) $(RTL) $(LATE_FILES) +incdir+tb \
	+incdir+tests/late_report --timescale 1ns/1ps --top late_report_tb

# netlist of a layout, without taps, fill and decaps
build/scan/%.v: build/flow/%.def scripts/scan_shift_sim.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_VERILOG=$@ $(PNR) -log build/scan/$*_netlist.log scripts/scan_shift_sim.tcl > /dev/null

SCAN_SIM = $(SIM) sim $(SIM_OPTIONS) $(SIM_MODELS) scripts/scan_shift_sim.sv --top scan_shift_tb
XCHECK_SIM = $(SIM) sim $(SIM_OPTIONS) $(SIM_MODELS) scripts/xcheck_sim.sv --top xcheck_tb

# scan chains flushed in shift mode, with every macro deselected
scan-sim: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_shift_sim.py scripts/scan_shift_sim.sv
	python3 scripts/scan_shift_sim.py prepare --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_OUT)
	$(SCAN_SIM) $(SCAN_NETLIST) +scan_dir=$(SCAN_OUT) > $(SCAN_OUT)/sim.log 2>&1 || (tail -20 $(SCAN_OUT)/sim.log; exit 1)
	python3 scripts/scan_shift_sim.py check --out $(SCAN_OUT) > $(SCAN_OUT)/result.txt; \
	    status=$$?; cat $(SCAN_OUT)/result.txt; exit $$status

# the flush must fail on a chain whose 500th flip-flop has its scan input open
scan-sim-case: build/scan/placed.v $(SCAN_REPORT) scripts/scan_shift_sim.py scripts/scan_shift_sim.sv
	python3 tests/cases/chain_cut/cut_chain.py build/scan/placed.v build/scan/chain_cut.v --chain 5 --position 500
	python3 scripts/scan_shift_sim.py prepare --netlist build/scan/chain_cut.v --report $(SCAN_REPORT) --out build/scan/chain_cut
	$(SCAN_SIM) build/scan/chain_cut.v +scan_dir=build/scan/chain_cut > build/scan/chain_cut/sim.log 2>&1
	! python3 scripts/scan_shift_sim.py check --out build/scan/chain_cut > build/scan/chain_cut/result.txt
	cat build/scan/chain_cut/result.txt
	grep -q "^FAIL chain 5 " build/scan/chain_cut/result.txt
	grep -q "^scan shift: 15 passed, 1 failed" build/scan/chain_cut/result.txt

# the macro check must fail on the boundary memory with its port 1 select tied low
scan-sim-macro-case: build/scan/placed.v $(SCAN_REPORT) scripts/scan_shift_sim.py scripts/scan_shift_sim.sv
	python3 tests/cases/select_tied/tie_select.py build/scan/placed.v build/scan/select_tied.v \
	    --instance u_rx_core.u_classifier.u_boundary.u_macro --pin csb1
	python3 scripts/scan_shift_sim.py prepare --netlist build/scan/select_tied.v --report $(SCAN_REPORT) --out build/scan/select_tied
	$(SCAN_SIM) build/scan/select_tied.v +scan_dir=build/scan/select_tied > build/scan/select_tied/sim.log 2>&1
	! python3 scripts/scan_shift_sim.py check --out build/scan/select_tied > build/scan/select_tied/result.txt
	cat build/scan/select_tied/result.txt
	grep -q "^FAIL macro u_rx_core.u_classifier.u_boundary.u_macro: csb1 active" build/scan/select_tied/result.txt
	grep -q "^scan shift: 16 passed, 0 failed" build/scan/select_tied/result.txt
	grep -q "^macro pins: 12 passed, 1 failed" build/scan/select_tied/result.txt

# control outputs after reset, from registers that start at X
xcheck-sim: $(XCHECK_NETLIST) scripts/xcheck_sim.sv
	mkdir -p $(XCHECK_OUT)
	$(XCHECK_SIM) $(XCHECK_NETLIST) > $(XCHECK_OUT)/sim.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|note|xcheck:)" $(XCHECK_OUT)/sim.log > $(XCHECK_OUT)/result.txt; \
	    cat $(XCHECK_OUT)/result.txt; \
	    grep -q "^xcheck: [0-9]* passed, 0 failed" $(XCHECK_OUT)/result.txt || (tail -5 $(XCHECK_OUT)/sim.log; exit 1); \
	    exit $$status

# The check must fail when a bit of the result FIFO's read pointer never sees
# the reset. The port flip-flops now sample settled levels at every edge, so
# one of them held out of reset, as csr_ack was before, is known after an
# edge and shows nothing.
xcheck-sim-case: build/flow/synth.v scripts/xcheck_sim.sv
	mkdir -p build/scan/xcheck_reset_tied
	python3 tests/cases/reset_tied/tie_reset.py build/flow/synth.v build/scan/reset_tied.v --instance 'u_result_fifo.read_gray[0]'
	! $(XCHECK_SIM) build/scan/reset_tied.v > build/scan/xcheck_reset_tied/sim.log 2>&1
	grep -E "^(PASS|FAIL|note|xcheck:)" build/scan/xcheck_reset_tied/sim.log > build/scan/xcheck_reset_tied/result.txt
	cat build/scan/xcheck_reset_tied/result.txt
	grep -q "^FAIL res_valid: X" build/scan/xcheck_reset_tied/result.txt
	grep -q "^xcheck: 7 passed, 2 failed" build/scan/xcheck_reset_tied/result.txt
