# equivalence of a netlist of the flow with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so
# each job runs in its own folder with its inputs one folder below.
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_STAGES ?= $(dir $(EQUIV_NETLIST))stages
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_CASE_DIR := $(BUILD)/equivalence_case
EQUIV_THREADS := 4
EQUIV_BUDGET := 600
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_LIBS := $(EQUIV_CELL_LIB) $(SRAM_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))

# job in folder $(1) on netlist $(2)
# The scan outputs are tied low in the RTL and taken off both designs, and
# scan_en is held low, so the chains are not compared. test_mode stays free.
# The stages must come from the synthesis run of the netlist. With the
# stages of another run the search runs out of time.
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	test -f $(EQUIV_STAGES)/hints.lec || (echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1)
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	gatesyn ref --threads $(EQUIV_THREADS) --top $(TOP) -G TONES=$(TONES) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
	    || (tail -20 $(1)/ref.log; exit 1)
	python3 tools/remove_ports.py $(2) $(1)/in/net.v scan_out
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "coarse_cells: true" \
	    "clock: ['rx_clk', 'tx_clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['in/stages']" \
	    "report_json: 'report.json'" \
	    "trace_vcd: 'difference.vcd'" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" > $(1)/job.yaml
endef

.PHONY: equivalence equivalence-case

equivalence: $(EQUIV_NETLIST) $(RTL) $(SRAM_LIBS)
	$(call equivalence_job,$(EQUIV_DIR),$(EQUIV_NETLIST))
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E "diagnosis|Verdict" eqcheck.log; exit $$status

# the job must find the difference in a netlist with one gate swapped for its
# AND/OR twin in the data cone of csr_ack
equivalence-case: $(EQUIV_NETLIST) $(RTL) $(SRAM_LIBS)
	$(call equivalence_job,$(EQUIV_CASE_DIR),$(EQUIV_NETLIST))
	python3 tests/cases/gate_swapped/swap_gate.py $(EQUIV_CASE_DIR)/in/net.v $(EQUIV_CASE_DIR)/in/net.v \
	    --liberty $(EQUIV_CELL_LIB) --flip-flop u_register_port.csr_ack
	cd $(EQUIV_CASE_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E "diagnosis|Verdict" eqcheck.log; test $$status -eq 1
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_CASE_DIR)/eqcheck.log

# the routed netlist is written with the final DEF
$(BUILD)/final.v: $(BUILD)/final.def ;

# netlist of the placed design, for the job while routing is not run
$(BUILD)/placed.v: $(BUILD)/placed.def scripts/scan_shift_sim.tcl
	NETLIST_DEF=$< NETLIST_VERILOG=$@ $(PNR) -log $(BUILD)/placed_netlist.log scripts/scan_shift_sim.tcl > /dev/null
