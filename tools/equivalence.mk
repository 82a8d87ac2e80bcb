# equivalence of the last netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in build/equivalence with its inputs one folder below. The
# scan outputs are tied low in the RTL and taken off both designs, and
# scan_en is held low, so the chains are not compared. Both designs start
# from the chip reset, which clears every flip-flop.
EQUIV_DIR := build/equivalence
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))

.PHONY: equivalence

equivalence: $(EQUIV_NETLIST) $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(TOP) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['rx_clk', 'tx_clk', 'reg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "unset_registers: chosen_after_reset" \
	    "hints: ['in/stages']" \
	    "report_json: 'report.json'" \
	    "budget_wall_s: 1500" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
