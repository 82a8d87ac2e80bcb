include tools/tools.mk

TOP := parakou_rru
TONES ?= 8
BUILD := build/flow
KIT := $(BUILD)/kit
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/parakou_rru_func.sdc
SHIFT_SDC := constraints/parakou_rru_shift.sdc
PINS := $(wildcard flow/pins/*.txt)

export TOP TONES FUNC_SDC SHIFT_SDC
export FLOW_BUILD := $(BUILD)
export SYNTH_DIR := $(BUILD)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_THREADS PNR_THREADS
export RTL_FILES := $(RTL)
export DONT_USE := flow/dont_use.txt
export SRAM_LIBS := $(SRAMS:%=$(KIT)/%.lib)
export SRAM_FAST_LIBS := $(SRAMS:%=$(KIT)/%.fast.lib)
export SRAM_LEFS := $(SRAMS:%=$(KIT)/%.lef)
export CELL_LEF := $(KIT)/sky130_fd_sc_hd.lef

.PHONY: synth floorplan place clock-tree route gds early check-floorplan check-floorplan-case check-clocks check-clocks-case \
	check-sram-derate check-sram-derate-case decision-paths decision-paths-case \
	check-utilization check-utilization-case signoff power-sources placement-image congestion-image layout-image clean \
	handoff handoff-check handoff-check-case pin-orders area-budget area-budget-case

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.def
clock-tree: $(BUILD)/clock_tree.def
route: $(BUILD)/final.def
gds: $(BUILD)/$(TOP).gds

# run-time copies of the SRAM views
# The Liberty copy drops the 0.04 ns pin slew limit, which the SDC replaces.
# The LEF copy gives each input a gate area, so antenna repair protects it.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# the same typical view for the fast corner, under its own library name
$(KIT)/%.fast.lib: $(KIT)/%.lib
	sed '1,/^ *library *(/s/^\( *library *(\)\([^)]*\))/\1\2_fast)/' $< > $@

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The cell LEF copy drops the gate area of the antenna diode's pin, which the
# router's antenna check would add to the gate area of a net that it protects.
# Sign-off counts the diode as diffusion alone.
$(CELL_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } diode && /ANTENNAGATEAREA/ { next } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } { print }' $< > $@
	test $$(grep -c ANTENNAGATEAREA $<) -eq $$(( $$(grep -c ANTENNAGATEAREA $@) + 1 ))

# synthesis
$(BUILD)/synth.v: $(RTL) $(FUNC_SDC) tools/synth.tcl flow/dont_use.txt $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(@D)
	$(SYNTH) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth.log

# layout stages, each from the database of the one before
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(CELL_LEF) flow/floorplan.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) flow/dont_use.txt $(FUNC_SDC) $(PINS)
	$(PNR) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/power.odb: $(BUILD)/floorplan.odb flow/power.tcl
	$(PNR) -log $(BUILD)/power.log flow/power.tcl

$(BUILD)/scan_swap.odb: $(BUILD)/power.odb flow/scan_swap.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS)
	$(PNR) -log $(BUILD)/scan_swap.log flow/scan_swap.tcl

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb flow/global_place.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/global_place.log flow/global_place.tcl

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS)
	$(PNR) -log $(BUILD)/scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/placed.def: $(BUILD)/scan_stitch.odb flow/detail_place.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/detail_place.log flow/detail_place.tcl

$(BUILD)/clock_tree.def: $(BUILD)/placed.def flow/clock_tree.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC) $(SRAM_FAST_LIBS)
	$(PNR) -log $(BUILD)/clock_tree.log flow/clock_tree.tcl

$(BUILD)/global_route.def: $(BUILD)/clock_tree.def flow/global_route.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/global_route.log flow/global_route.tcl

$(BUILD)/detail_route.def: $(BUILD)/global_route.def flow/detail_route.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/detail_route.log flow/detail_route.tcl

$(BUILD)/eco.def: $(BUILD)/detail_route.def flow/eco.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/eco.log flow/eco.tcl

$(BUILD)/electrical.def: $(BUILD)/eco.def flow/electrical.tcl flow/pin_antenna.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/electrical.log flow/electrical.tcl

$(BUILD)/final.def: $(BUILD)/electrical.def flow/final.tcl flow/extract.tcl flow/typical.tcl flow/setup.tcl flow/via_resistance.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
	$(PNR) -log $(BUILD)/final.log flow/final.tcl

# layout of the cells and macros merged into the routed design
$(BUILD)/$(TOP).gds: $(BUILD)/final.def scripts/def_to_gds.py $(SRAM_LEFS)
	GDS_DEF=$< GDS_OUT=$@ GDS_LEFS="$(SRAM_LEFS)" GDS_CELLS="$(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" \
	    klayout -zz -r scripts/def_to_gds.py > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# checks
early: $(BUILD)/placed.def
	signoff run signoff/parakou_rru.toml --early $(BUILD)/placed.def $(SIGNOFF_CORES:%=-j %) --out build/signoff_early

check-floorplan: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/placed.def CHECK_PINS=flow/pins CHECK_ORDERS=doc/pins \
	    $(PNR) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# the check must fail on pin files whose west and east edges are swapped, and
# on pin orders with two ADC pins swapped
check-floorplan-case: $(BUILD)/placed.def
	! CHECK_DEF=$(BUILD)/placed.def CHECK_PINS=tests/cases/pins_swapped CHECK_ORDERS=doc/pins \
	    $(PNR) -log $(BUILD)/check_floorplan_case.log scripts/check_floorplan.tcl
	grep -q "^FAIL pin sides" $(BUILD)/check_floorplan_case.log
	! CHECK_DEF=$(BUILD)/placed.def CHECK_PINS=flow/pins CHECK_ORDERS=tests/cases/pin_orders_swapped \
	    $(PNR) -log $(BUILD)/check_floorplan_orders_case.log scripts/check_floorplan.tcl
	grep -q "^FAIL pin orders" $(BUILD)/check_floorplan_orders_case.log


# clock trees of the routed layout at each mode and corner
CLOCK_INSERTION := rx_clk 4.5 tx_clk 4.0 reg_clk 4.0
CLOCK_SKEW := 0.6
CLOCK_RUNS := func.slow func.fast shift.slow shift.fast

check-clocks: $(BUILD)/final.def
	status=0; \
	for run in $(CLOCK_RUNS); do \
	    mode=$${run%.*}; corner=$${run#*.}; \
	    CLOCK_DEF=$< CLOCK_SPEF=$(BUILD)/final.$$corner.spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_SDC=constraints/$(TOP)_$$mode.sdc \
	    CLOCK_INSERTION="$(CLOCK_INSERTION)" CLOCK_SKEW=$(CLOCK_SKEW) \
	        $(PNR) -log $(BUILD)/check_clocks.$$run.log scripts/check_clocks.tcl > /dev/null 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|    |func|shift)" $(BUILD)/check_clocks.$$run.log; \
	done; \
	exit $$status

# the check must fail on an rx insertion limit of 2 ns
check-clocks-case: $(BUILD)/final.def
	! CLOCK_DEF=$< CLOCK_SPEF=$(BUILD)/final.slow.spef CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_INSERTION="rx_clk 2.0 tx_clk 4.0 reg_clk 4.0" CLOCK_SKEW=$(CLOCK_SKEW) \
	    $(PNR) -log $(BUILD)/check_clocks_case.log scripts/check_clocks.tcl > /dev/null 2>&1
	grep "^FAIL func slow rx_clk insertion" $(BUILD)/check_clocks_case.log

# setup of the half-cycle SRAM read captures with the macros' typical view
# scaled by 2.10 at ss, the ratio of the kit's sky130_fd_sc_hd__dfxtp_1
# clock-to-output in ss_100C_1v60 and tt_025C_1v80 (0.566 and 0.269 ns, at
# its smallest slew and load), in place of the SDC's 1.10. The clocks that
# miss must be exactly those that signoff/pending lists under sram_read_derate.
SRAM_DERATE := 2.10
SRAM_PENDING ?= signoff/pending

check-sram-derate: $(BUILD)/final.def
	SRAM_DEF=$< SRAM_SPEF=$(BUILD)/final.slow.spef SRAM_SDC=$(FUNC_SDC) SRAM_DERATE=$(SRAM_DERATE) \
	    $(PNR) -log $(BUILD)/check_sram_derate.log scripts/sram_derate.tcl > /dev/null 2>&1 || true
	grep -E "^(PASS|FAIL|rx_clk|tx_clk|reg_clk|sram)" $(BUILD)/check_sram_derate.log
	grep -q "^sram derate: " $(BUILD)/check_sram_derate.log
	sed -n 's/^FAIL \([a-z_]*\) read captures$$/\1/p' $(BUILD)/check_sram_derate.log | sort > $(BUILD)/check_sram_derate.found.txt
	sed -n 's/^sram_read_derate  *\([a-z_ ]*\): .*/\1/p' $(SRAM_PENDING) | tr ' ' '\n' | grep . | sort > $(BUILD)/check_sram_derate.listed.txt || true
	diff $(BUILD)/check_sram_derate.listed.txt $(BUILD)/check_sram_derate.found.txt \
	    || (echo "check-sram-derate: the clocks that miss differ from those listed under sram_read_derate"; exit 1)

# at a derate of 4 every clock misses, which no pending row lists
check-sram-derate-case: $(BUILD)/final.def
	! $(MAKE) --no-print-directory check-sram-derate SRAM_DERATE=4 > $(BUILD)/check_sram_derate_case.log 2>&1
	grep "^FAIL tx_clk read captures" $(BUILD)/check_sram_derate_case.log
	grep "^check-sram-derate: the clocks that miss differ" $(BUILD)/check_sram_derate_case.log

# resolution time and mean time between failures of the decision flip-flops on
# the routed layout at ss, with tau and T0 of make metastability
# (runs/metastability.rst) and one late report per second
DECISION_TAU := 103.76e-12
DECISION_WINDOW := 2.05e-9
DECISION_EVENTS := 1

decision-paths: $(BUILD)/final.def
	DECISION_DEF=$< DECISION_SPEF=$(BUILD)/final.slow.spef DECISION_SDC=$(FUNC_SDC) DECISION_TAU=$(DECISION_TAU) \
	    DECISION_WINDOW=$(DECISION_WINDOW) DECISION_EVENTS=$(DECISION_EVENTS) \
	    $(PNR) -log $(BUILD)/decision_paths.log scripts/decision_paths.tcl > /dev/null 2>&1; \
	status=$$?; grep -E "^(FAIL|rx_clk|tx_clk|reg_clk|    worst|decision)" $(BUILD)/decision_paths.log; exit $$status

# the figures must not be given without the slow corner's parasitics
decision-paths-case: $(BUILD)/final.def
	! DECISION_DEF=$< DECISION_SPEF=$(BUILD)/final.missing.spef DECISION_SDC=$(FUNC_SDC) DECISION_TAU=$(DECISION_TAU) \
	    DECISION_WINDOW=$(DECISION_WINDOW) DECISION_EVENTS=$(DECISION_EVENTS) \
	    $(PNR) -log $(BUILD)/decision_paths_case.log scripts/decision_paths.tcl > /dev/null 2>&1
	grep "^FAIL no parasitics" $(BUILD)/decision_paths_case.log

check-utilization: $(BUILD)/final.def
	PNR="$(PNR)" scripts/check_utilization $<

# the check must fail against a target of 50% +-1, on the figure itself
check-utilization-case: $(BUILD)/final.def
	! PNR="$(PNR)" scripts/check_utilization $< 50 1 > $(BUILD)/check_utilization_case.log
	grep "^FAIL utilization: .* is outside 50% +-1" $(BUILD)/check_utilization_case.log

# cell area by unit and floorplan zone, as list-tables for the specification
# It reads the stages of an existing build and writes nothing there.
BUDGET_FLAGS = --lef $(CELL_LEF) $(SRAM_LEFS:%=--lef %)
BUDGET_STAGES = --stage synthesized=$(BUILD)/synth.v --stage "after scan swap=$(BUILD)/scan_swap.def" \
	--stage "detailed placement=$(BUILD)/placed.def" --stage "clock tree=$(BUILD)/clock_tree.def" \
	--stage routed=$(BUILD)/final.def

area-budget:
	python3 scripts/area_budget.py $(BUDGET_FLAGS) $(BUDGET_STAGES) --rst

# the budget must stop on a cell whose master is in no LEF
area-budget-case:
	mkdir -p build/area_budget_case
	sed '0,/ sky130_fd_sc_hd__a21oi_1 / s// sky130_fd_sc_hd__a21oi_9 /' $(BUILD)/placed.def > build/area_budget_case/placed.def
	! python3 scripts/area_budget.py $(BUDGET_FLAGS) --stage placed=build/area_budget_case/placed.def \
	    > /dev/null 2> build/area_budget_case/stderr.txt
	grep "^area_budget: masters in no LEF: sky130_fd_sc_hd__a21oi_9$$" build/area_budget_case/stderr.txt

# whole sign-off from a clean build
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) clean
	$(MAKE) gds
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-sram-derate || status=1; \
	$(MAKE) decision-paths || status=1; \
	$(MAKE) check-utilization || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=build/scan/final.v || status=1; \
	$(MAKE) xcheck-sim XCHECK_NETLIST=build/scan/final.v || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) ci-soak || status=1; \
	exit $$status

# feed points of the grid for sign-off, renewed when the outline changes
power-sources: $(BUILD)/power.odb
	cp $(BUILD)/parakou_rru.power.toml signoff/parakou_rru.power.toml

# picture of the placed design, without the grid and taps
placement-image: $(BUILD)/placed.def
	IMAGE_DEF=$(BUILD)/placed.def IMAGE_FILE=runs/placement.png $(PICTURE) scripts/layout_image.tcl

# congestion map of the second global route, over the macro outlines
congestion-image: $(BUILD)/global_route.def
	python3 scripts/congestion_image.py $(BUILD)/global_route.congestion.rpt $(BUILD)/placed.def runs/congestion.png

# picture of the routed design
layout-image: $(BUILD)/final.def
	IMAGE_DEF=$< IMAGE_FILE=runs/layout.png $(PICTURE) scripts/layout_image.tcl

# hand-off views of the routed design
HANDOFF := build/handoff
HANDOFF_RUNS := func_ss func_ff shift_ss shift_ff
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pwr.v $(HANDOFF)/$(TOP).ss.spef $(HANDOFF)/$(TOP).ff.spef
HANDOFF_MODELS := $(HANDOFF_RUNS:%=$(HANDOFF)/$(TOP)_%.lib)
HANDOFF_SDCS := $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

$(HANDOFF_VIEWS) &: $(BUILD)/final.def flow/handoff.tcl $(SRAM_LEFS)
	mkdir -p $(HANDOFF)/check
	HANDOFF_DIR=$(HANDOFF) $(PNR) -log $(HANDOFF)/views.log flow/handoff.tcl

# each mode's SDC without its drivers, for the timing models
$(HANDOFF)/check/%.model.sdc: constraints/$(TOP)_%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# timing models, one mode and one corner in each session
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_VIEWS) flow/handoff_model.tcl $(HANDOFF)/check/func.model.sdc $(HANDOFF)/check/shift.model.sdc $(SRAM_LIBS)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/check/$$mode.model.sdc \
	    $(PNR) -log $(HANDOFF)/model_$*.log flow/handoff_model.tcl

# constraints at the block's boundary, written around the model
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP)_%_ss.lib constraints/$(TOP)_%.sdc scripts/boundary_sdc.tcl scripts/model_wrapper.tcl
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* HANDOFF_SDC=constraints/$(TOP)_$*.sdc \
	    $(TIMER) scripts/boundary_sdc.tcl > $(HANDOFF)/check/boundary_$*.log 2>&1 || (tail -20 $(HANDOFF)/check/boundary_$*.log; exit 1)

# each view read back once, and the models' port timing against the flat
# design's at the same mode and corner
# In the functional mode rst_n and the scan ports are bounded by
# set_max_delay -ignore_clock_latency. The model's checks and arcs hold the
# clock tree's latency, which that bound leaves out, so these ports differ by
# about the latency and are exempt there.
HANDOFF_TOLERANCE := 20
HANDOFF_EXEMPT := func:rst_n func:scan_in func:scan_out

handoff-check: handoff $(BUILD)/$(TOP).gds
	status=0; \
	CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_DEF=$(BUILD)/final.def \
	    $(PNR) -log $(HANDOFF)/check/abstract.log scripts/check_abstract.tcl > /dev/null 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|    |abstract)" $(HANDOFF)/check/abstract.log; \
	CHECK_NETLIST=$(HANDOFF)/$(TOP).pwr.v \
	    $(PNR) -log $(HANDOFF)/check/power_netlist.log scripts/check_power_netlist.tcl > /dev/null 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|    |netlist)" $(HANDOFF)/check/power_netlist.log; \
	CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_GDS=$(BUILD)/$(TOP).gds \
	    klayout -zz -r scripts/check_gds.py > $(HANDOFF)/check/gds.log 2>&1 || status=1; \
	cat $(HANDOFF)/check/gds.log; \
	for corner in ss ff; do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner \
	        $(TIMER) scripts/check_netlist.tcl > $(HANDOFF)/check/netlist_$$corner.log 2>&1 || status=1; \
	    grep -E "^(netlist|worst|tns|Found)" $(HANDOFF)/check/netlist_$$corner.log | sed "s/^/$$corner /"; \
	done; \
	for run in $(HANDOFF_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/check/$$mode.model.sdc \
	        $(TIMER) scripts/check_model.tcl > $(HANDOFF)/check/model_$$run.log 2>&1 || status=1; \
	done; \
	python3 scripts/compare_ports.py $(HANDOFF)/check "$(HANDOFF_RUNS)" $(HANDOFF_TOLERANCE) "$(HANDOFF_EXEMPT)" \
	    > $(HANDOFF)/check/ports.txt || status=1; \
	cat $(HANDOFF)/check/ports.txt; \
	exit $$status

# The checks must fail on an abstract with adc_i[0] on met2, on the netlist
# without supplies in place of the one with them, and on the ss model held
# against the flat design at ff.
handoff-check-case: handoff $(BUILD)/$(TOP).gds
	mkdir -p $(HANDOFF)/case
	sed '/^  PIN adc_i\[0\]$$/,/^  END adc_i\[0\]$$/s/^      LAYER met3 ;/      LAYER met2 ;/' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/case/$(TOP).lef
	! CHECK_LEF=$(HANDOFF)/case/$(TOP).lef CHECK_DEF=$(BUILD)/final.def \
	    $(PNR) -log $(HANDOFF)/case/abstract.log scripts/check_abstract.tcl > /dev/null 2>&1
	grep "^FAIL signal pins" $(HANDOFF)/case/abstract.log
	! CHECK_LEF=$(HANDOFF)/case/$(TOP).lef CHECK_GDS=$(BUILD)/$(TOP).gds \
	    klayout -zz -r scripts/check_gds.py > $(HANDOFF)/case/gds.log 2>&1
	grep "^FAIL pin labels" $(HANDOFF)/case/gds.log
	! CHECK_NETLIST=$(HANDOFF)/$(TOP).v \
	    $(PNR) -log $(HANDOFF)/case/power_netlist.log scripts/check_power_netlist.tcl > /dev/null 2>&1
	grep "^FAIL supply pins" $(HANDOFF)/case/power_netlist.log
	cp $(HANDOFF)/check/model_func_ss.txt $(HANDOFF)/case/model_func_ss.txt
	cp $(HANDOFF)/check/flat_func_ff.txt $(HANDOFF)/case/flat_func_ss.txt
	! python3 scripts/compare_ports.py $(HANDOFF)/case func_ss $(HANDOFF_TOLERANCE) "$(HANDOFF_EXEMPT)" > $(HANDOFF)/case/ports.txt
	grep "^FAIL port timing" $(HANDOFF)/case/ports.txt

# pin orders for the neighbouring blocks, from the routed layout
pin-orders: $(BUILD)/final.def scripts/pin_order.tcl
	PIN_DEF=$< PIN_ORDERS=doc/pins $(PNR) -log $(BUILD)/pin_order.log scripts/pin_order.tcl

# metastability of the decision flip-flop at ss and tt, outside CI
# It takes about five and a half minutes on three cores.
.PHONY: metastability

metastability:
	mkdir -p build/metastability
	python3 scripts/metastability.py --jobs 3 --out build/metastability > build/metastability/summary.txt \
	    || (cat build/metastability/summary.txt; exit 1)
	cat build/metastability/summary.txt

clean:
	rm -rf $(BUILD) build/handoff build/signoff_early build/signoff_ci build/signoff_full build/signoff_function build/scan

# the classifier names qubits 1 to 7 only with label_valid high, so a reset sequencer that
# ignored label_valid for them would act the same
.PHONY: proof-label-valid proof-label-valid-case proof-settle-count proof-settle-count-case proof-request-sync \
        proof-request-sync-case

proof-label-valid:
	mkdir -p build/proof
	sby -f -d build/proof/label_valid tests/proofs/label_valid.sby > build/proof/label_valid.log 2>&1 \
	    || (tail -5 build/proof/label_valid.log; exit 1)
	grep "DONE (PASS" build/proof/label_valid.log

# the proof must fail when code 8, which the point gather passes through, is asked for as well
proof-label-valid-case:
	mkdir -p build/proof/case
	sed "s/ || label_qubit == 4'd8//" tests/proofs/label_valid.sv > build/proof/case/label_valid.sv
	sed "s|tests/proofs/label_valid.sv|build/proof/case/label_valid.sv|" tests/proofs/label_valid.sby \
	    > build/proof/case/label_valid.sby
	! sby -f -d build/proof/case/run build/proof/case/label_valid.sby > build/proof/case/label_valid.log 2>&1
	grep "failed assertion .*qubit_only_while_valid" build/proof/case/label_valid.log

# tx's settle count with bit 1 of its decrement inverted passes through other values but reaches zero in
# the same cycle, so every output of the domain control stays equal
SETTLE_MUTANT = s/a_settle <= a_settle - 1'b1;/a_settle <= (a_settle - 1'b1) ^ HOLD_BITS'(2);/

proof-settle-count:
	mkdir -p build/proof/mutants
	sed -e 's/^module domain_control /module domain_control_mutant /' -e "$(SETTLE_MUTANT)" rtl/domain_control.sv \
	    > build/proof/mutants/domain_control_mutant.sv
	grep -q "^module domain_control_mutant " build/proof/mutants/domain_control_mutant.sv
	grep -q "(a_settle - 1'b1) ^ HOLD_BITS'(2)" build/proof/mutants/domain_control_mutant.sv
	sby -f -d build/proof/settle_count tests/proofs/settle_count.sby > build/proof/settle_count.log 2>&1 \
	    || (tail -5 build/proof/settle_count.log; exit 1)
	grep "DONE (PASS" build/proof/settle_count.log

# the miter must fail on bit 3 of the decrement stuck at 0, which ends the count after 8 cycles
proof-settle-count-case:
	mkdir -p build/proof/case
	sed -e 's/^module domain_control /module domain_control_mutant /' \
	    -e "s/a_settle <= a_settle - 1'b1;/a_settle <= (a_settle - 1'b1) \& ~HOLD_BITS'(8);/" rtl/domain_control.sv \
	    > build/proof/case/domain_control_mutant.sv
	grep -q "(a_settle - 1'b1) & ~HOLD_BITS'(8)" build/proof/case/domain_control_mutant.sv
	sed "s|build/proof/mutants/domain_control_mutant.sv|build/proof/case/domain_control_mutant.sv|" \
	    tests/proofs/settle_count.sby > build/proof/case/settle_count.sby
	! sby -f -d build/proof/case/settle_count build/proof/case/settle_count.sby > build/proof/case/settle_count.log 2>&1
	grep "failed assertion .*outputs_equal" build/proof/case/settle_count.log

# a pulse receiver in tx whose request synchronizer has a first stage without reset answers like the
# design, because tx is held unreleased for more than two edges after every chip reset
proof-request-sync:
	mkdir -p build/proof/mutants
	sed -e 's/^module handshake_receiver /module handshake_receiver_mutant /' -e 's/^  sync_2ff #(/  sync_2ff_first_free #(/' \
	    rtl/handshake_receiver.sv > build/proof/mutants/handshake_receiver_mutant.sv
	grep -q "^  sync_2ff_first_free #(" build/proof/mutants/handshake_receiver_mutant.sv
	sby -f -d build/proof/request_sync tests/proofs/request_sync.sby > build/proof/request_sync.log 2>&1 \
	    || (tail -5 build/proof/request_sync.log; exit 1)
	grep "DONE (PASS" build/proof/request_sync.log

# the miter must fail when the synchronizer of the copy has one stage only
proof-request-sync-case:
	mkdir -p build/proof/case
	sed -e 's/^module handshake_receiver /module handshake_receiver_mutant /' -e 's/^  sync_2ff #(/  sync_2ff_first_free #(/' \
	    rtl/handshake_receiver.sv > build/proof/case/handshake_receiver_mutant.sv
	sed "s/second_stage <= first_stage;/second_stage <= d;/" tests/proofs/request_sync.sv > build/proof/case/request_sync.sv
	grep -q "second_stage <= d;" build/proof/case/request_sync.sv
	sed -e "s|build/proof/mutants/handshake_receiver_mutant.sv|build/proof/case/handshake_receiver_mutant.sv|" \
	    -e "s|tests/proofs/request_sync.sv|build/proof/case/request_sync.sv|" tests/proofs/request_sync.sby \
	    > build/proof/case/request_sync.sby
	! sby -f -d build/proof/case/request_sync build/proof/case/request_sync.sby > build/proof/case/request_sync.log 2>&1
	grep "failed assertion .*answers_equal" build/proof/case/request_sync.log

# The classifier's access_wdata feeds only the boundary macro's write data, and the rx bridge holds its word
# from the access until the answer, so a register that loads it at every cycle without boundary_valid writes
# the same words as the design. The check follows that register beside the design through the whole rx domain
# with its register crossing and asserts equal data at every write.
.PHONY: proof-boundary-data proof-boundary-data-case

proof-boundary-data:
	mkdir -p build/proof
	sby -f -d build/proof/boundary_data tests/proofs/boundary_data.sby > build/proof/boundary_data.log 2>&1 \
	    || (tail -5 build/proof/boundary_data.log; exit 1)
	grep "DONE (PASS" build/proof/boundary_data.log

# the check must fail for a register that never loads
proof-boundary-data-case:
	mkdir -p build/proof/case
	sed "s/if (!boundary_valid) mutant_wdata <= boundary_wdata;/if (1'b0) mutant_wdata <= boundary_wdata;/" \
	    tests/proofs/boundary_data.sv > build/proof/case/boundary_data.sv
	grep -q "if (1'b0) mutant_wdata" build/proof/case/boundary_data.sv
	sed "s|tests/proofs/boundary_data.sv|build/proof/case/boundary_data.sv|" tests/proofs/boundary_data.sby \
	    > build/proof/case/boundary_data.sby
	! sby -f -d build/proof/case/boundary_data build/proof/case/boundary_data.sby > build/proof/case/boundary_data.log 2>&1
	grep "failed assertion .*data_equal_at_write" build/proof/case/boundary_data.log

# The open requests of the reset sequencer are updated only while rx is released. A copy that updates them
# in every cycle differs only until the first edge of the next release, when no label and no access can
# reach them yet, so its outputs stay equal. The check runs that copy beside the design's sequencer in the rx
# domain with its register crossing and pulse channels, with the tones and the classifier giving any outputs,
# and test_mode held as the mode pin it is.
.PHONY: proof-request-open proof-request-open-case

REQUEST_OPEN_MUTANT = /request_open <= '0;/,/request_open <= send/ s/end else if (released) begin/end else begin/

proof-request-open:
	mkdir -p build/proof/mutants
	sed -e 's/^module reset_sequencer /module reset_sequencer_mutant /' -e "$(REQUEST_OPEN_MUTANT)" \
	    rtl/reset_sequencer.sv > build/proof/mutants/reset_sequencer_mutant.sv
	grep -q "^module reset_sequencer_mutant " build/proof/mutants/reset_sequencer_mutant.sv
	test $$(grep -c "if (released) begin" build/proof/mutants/reset_sequencer_mutant.sv) -eq \
	    $$(( $$(grep -c "if (released) begin" rtl/reset_sequencer.sv) - 1 ))
	sby -f -d build/proof/request_open tests/proofs/request_open.sby > build/proof/request_open.log 2>&1 \
	    || (tail -5 build/proof/request_open.log; exit 1)
	grep "DONE (PASS" build/proof/request_open.log

# the check must fail for a copy whose open requests never clear
proof-request-open-case:
	mkdir -p build/proof/case
	sed -e 's/^module reset_sequencer /module reset_sequencer_mutant /' \
	    -e "s/request_open <= send | (request_open & ~pulse_done & (pulse_waiting | pulse_req));/request_open <= send | request_open;/" \
	    rtl/reset_sequencer.sv > build/proof/case/reset_sequencer_mutant.sv
	grep -q "request_open <= send | request_open;" build/proof/case/reset_sequencer_mutant.sv
	sed "s|build/proof/mutants/reset_sequencer_mutant.sv|build/proof/case/reset_sequencer_mutant.sv|" \
	    tests/proofs/request_open.sby > build/proof/case/request_open.sby
	! sby -f -d build/proof/case/request_open build/proof/case/request_open.sby > build/proof/case/request_open.log 2>&1
	grep "failed assertion .*_equal" build/proof/case/request_open.log

# in test mode no stop resets rx, and seq_trig_ready is high only while rx is released, so a trigger
# that the sequencer sees taken is always queued
.PHONY: proof-trigger-ready proof-trigger-ready-case

proof-trigger-ready:
	mkdir -p build/proof
	sby -f -d build/proof/trigger_ready tests/proofs/trigger_ready.sby > build/proof/trigger_ready.log 2>&1 \
	    || (tail -5 build/proof/trigger_ready.log; exit 1)
	grep "DONE (PASS" build/proof/trigger_ready.log

# the proof must fail on a ready register that does not take rx_release_next
proof-trigger-ready-case:
	mkdir -p build/proof/case
	sed "s/seq_trig_ready <= release_next && ready_next;/seq_trig_ready <= ready_next;/" rtl/readout_controller.sv \
	    > build/proof/case/readout_controller.sv
	grep -q "seq_trig_ready <= ready_next;" build/proof/case/readout_controller.sv
	sed "s|rtl/readout_controller.sv|build/proof/case/readout_controller.sv|" tests/proofs/trigger_ready.sby \
	    > build/proof/case/trigger_ready.sby
	! sby -f -d build/proof/case/trigger_ready build/proof/case/trigger_ready.sby > build/proof/case/trigger_ready.log 2>&1
	grep "failed assertion .*ready_only_while_released" build/proof/case/trigger_ready.log

include tools/equivalence.mk
include tools/sim.mk
include murphi/model.mk

# continuous integration
# The jobs run side by side, each logging to build/ci, and their logs are
# printed whole in a fixed order once all have ended, followed by a summary.
# The flow holds 8 threads, and beside it the functional sign-off checks take
# 4 cores, the proofs 1, the soak 2 seeds at a time and the placed checks 2.
# Once routing ends, the routed sign-off checks take 11 and the equivalence
# jobs 4. The jobs off the path through the flow and the routed checks run
# at a lower priority, so that other work on the machine slows them first.
.PHONY: ci ci-function ci-proofs ci-place ci-route ci-equivalence soak soak-seed ci-soak ci-soak-case

CI_FUNCTION_CORES ?= 4
CI_PLACE_CORES ?= 2
CI_ROUTE_CORES ?= 11
CI_BACKGROUND := nice -n 10
CI_JOBS := function proofs late soak placement placed routing routed equivalence

# job $(1) runs make $(2) into build/ci/$(1).log, and leaves its exit status
# and seconds in build/ci/$(1).status
ci_job = ( echo "ci: $(1) started"; begin=$$(date +%s); \
	$(3) $(MAKE) --no-print-directory $(2) > build/ci/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - begin ))" > build/ci/$(1).status; \
	if [ $$status -eq 0 ]; then echo "ci: $(1) passed"; else echo "ci: $(1) failed"; fi; exit $$status )

ci:
	rm -rf build/ci
	mkdir -p build/ci
	@begin=$$(date +%s); \
	$(call ci_job,function,ci-function,$(CI_BACKGROUND)) & \
	$(call ci_job,proofs,ci-proofs,$(CI_BACKGROUND)) & \
	$(call ci_job,late,ci-late ci-late-case,$(CI_BACKGROUND)) & \
	$(call ci_job,soak,ci-soak ci-soak-case,$(CI_BACKGROUND)) & \
	( $(call ci_job,placement,place) && { \
	    $(call ci_job,placed,ci-place,$(CI_BACKGROUND)) & \
	    $(call ci_job,routing,route) && { \
	        $(call ci_job,routed,ci-route) & \
	        $(call ci_job,equivalence,ci-equivalence,$(CI_BACKGROUND)) & }; \
	    wait; } ) & \
	wait; \
	for job in $(CI_JOBS); do \
	    echo; echo "==== $$job"; \
	    cat build/ci/$$job.log 2>/dev/null; \
	done; \
	echo; echo "==== summary"; \
	failed=0; \
	for job in $(CI_JOBS); do \
	    if [ -f build/ci/$$job.status ]; then \
	        read status seconds < build/ci/$$job.status; \
	        if [ $$status -eq 0 ]; then verdict=passed; else verdict="FAILED ($$status)"; failed=$$((failed + 1)); fi; \
	        printf "%-12s %-12s %3d:%02d  build/ci/%s.log\n" $$job "$$verdict" $$((seconds / 60)) $$((seconds % 60)) $$job; \
	    else \
	        printf "%-12s NOT RUN\n" $$job; failed=$$((failed + 1)); \
	    fi; \
	done; \
	seconds=$$(( $$(date +%s) - begin )); \
	echo "ci: $$failed of $(words $(CI_JOBS)) jobs failed or not run, $$((seconds / 60)) min $$((seconds % 60)) s"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	    --out build/signoff_function

# The request-open proof took 51 min and its case 9 min on the RTL of release 1.4,
# so they run outside CI (make proof-request-open proof-request-open-case).
ci-proofs:
	$(MAKE) proof-label-valid proof-label-valid-case proof-settle-count proof-settle-count-case proof-request-sync \
	    proof-request-sync-case proof-trigger-ready proof-trigger-ready-case proof-boundary-data proof-boundary-data-case

# early sign-off checks, the floorplan check and the gate-level simulations,
# while the routing stages run
ci-place: $(BUILD)/placed.def
	$(MAKE) early check-floorplan check-floorplan-case PNR_THREADS=$(CI_PLACE_CORES) SIGNOFF_CORES=$(CI_PLACE_CORES)
	$(MAKE) scan-sim scan-sim-case scan-sim-macro-case xcheck-sim xcheck-sim-case PNR_THREADS=$(CI_PLACE_CORES)

# sign-off checks that read the routed layout and take signoff/pending into account
ci-route: $(BUILD)/final.def
	signoff run signoff/$(TOP).toml --only sdc,constrained,slack,macros,grid,routing -j $(CI_ROUTE_CORES) \
	    --out build/signoff_ci
	$(MAKE) check-clocks check-clocks-case check-sram-derate check-sram-derate-case decision-paths decision-paths-case

# the routed netlist proved equal to the RTL
ci-equivalence: $(BUILD)/final.def
	$(MAKE) equivalence equivalence-case

# random clock stops of the testbench, one run a seed, judged by each run's verdict line and by
# the simulator's exit status, which a failed assertion of the design sets. A run that ends with
# status 0 but without BENCH PASS, and whose own misses and BENCH FAIL do not account for it, counts
# as a verdict miss, so that ci-soak sees it
SOAK_SEEDS ?= 1 2 3 4 5 6 7 8
SOAK_ITERATIONS ?= 150
SOAK_JOBS ?= 2
SOAK_OUT ?= build/soak

soak: $(RTL) $(BENCH_FILES) $(wildcard tb/*.svh)
	mkdir -p $(SOAK_OUT)
	rm -f $(SOAK_SEEDS:%=$(SOAK_OUT)/seed_%.status)
	printf '%s\n' $(SOAK_SEEDS) | xargs -P $(SOAK_JOBS) -I {} $(MAKE) -s --no-print-directory soak-seed SOAK_SEED={}
	passed=0; failed=0; \
	for seed in $(SOAK_SEEDS); do \
	    log=$(SOAK_OUT)/seed_$$seed.log; \
	    status=$$(cat $(SOAK_OUT)/seed_$$seed.status 2>/dev/null); \
	    if [ -z "$$status" ]; then \
	        echo "SOAK MISS run in seed $$seed: no exit status" >> $$log; \
	    elif [ "$$status" = 0 ] && ! grep -q "^BENCH PASS" $$log \
	        && ! { grep -q "^SOAK MISS" $$log && grep -q "^BENCH FAIL" $$log; }; then \
	        echo "SOAK MISS verdict in seed $$seed: status 0 without BENCH PASS, and no soak miss or no BENCH FAIL" >> $$log; \
	    fi; \
	    echo "seed $$seed"; \
	    grep -E "^SOAK (MISS|check|[0-9])" $$log; \
	    if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "misses by check:"; \
	sed -n 's/^SOAK MISS \([a-z_]*\) .*/\1/p' $(SOAK_SEEDS:%=$(SOAK_OUT)/seed_%.log) | sort | uniq -c; \
	echo "soak: $$passed passed, $$failed failed"; \
	late=0; \
	$(MAKE) late-report LATE_SEEDS="$(LATE_SOAK_SEEDS)" LATE_OUT=$(SOAK_OUT)/late_report || late=1; \
	test $$failed -eq 0 && test $$late -eq 0

# late reports: one run a seed, each with a stop whose report lands in the last cycle of the stop or
# after the return, and the first gated edge after the report modelled by the twins of the bench.
# A run passes on its verdict line and the simulator's exit status. LATE_FLAGS=+inject=0 runs the same
# stops without the torn edge. Each run keeps about two cores busy, so two run at a time.
LATE_SEEDS ?= $(shell seq 1 24)
LATE_SOAK_SEEDS ?= $(shell seq 101 300)
LATE_JOBS ?= 2
LATE_FLAGS ?=
LATE_OUT ?= build/late_report

.PHONY: late-report

late-report: $(RTL) $(LATE_FILES) $(wildcard tb/*.svh) $(wildcard tests/late_report/*) scripts/late_report_seed
	rm -rf $(LATE_OUT)
	mkdir -p $(LATE_OUT)
	printf '%s\n' $(LATE_SEEDS) | LATE_SIM="$(LATE_SIM)" LATE_FLAGS="$(LATE_FLAGS)" LATE_OUT=$(LATE_OUT) \
	    xargs -P $(LATE_JOBS) -n 1 scripts/late_report_seed | sort -k 4 -n > $(LATE_OUT)/verdicts.txt
	cat $(LATE_OUT)/verdicts.txt
	echo "late-report misses by check:"
	sed -n 's/^SOAK MISS \([a-z_]*\) .*/\1/p' $(LATE_OUT)/seed_*.log | sort | uniq -c
	passed=$$(grep -c "^LATE PASS" $(LATE_OUT)/verdicts.txt); failed=$$(grep -c "^LATE FAIL" $(LATE_OUT)/verdicts.txt); \
	echo "late-report: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(LATE_SEEDS))

soak-seed:
	$(BENCH_SIM) +test=stop_soak +seed=$(SOAK_SEED) +iterations=$(SOAK_ITERATIONS) > $(SOAK_OUT)/seed_$(SOAK_SEED).raw 2>&1; \
	status=$$?; \
	$(BENCH_QUIET) $(SOAK_OUT)/seed_$(SOAK_SEED).raw > $(SOAK_OUT)/seed_$(SOAK_SEED).log; \
	rm $(SOAK_OUT)/seed_$(SOAK_SEED).raw; \
	if [ $$status -ne 0 ]; then \
	    echo "SOAK MISS assertion in seed $(SOAK_SEED): the simulator ended with status $$status" >> $(SOAK_OUT)/seed_$(SOAK_SEED).log; \
	fi; \
	echo $$status > $(SOAK_OUT)/seed_$(SOAK_SEED).status

# The late-report seeds that fail in CI must be exactly those that
# signoff/pending lists under late_report, so that a new miss or a fixed one
# shows. The same holds for the soak's sweep under late_report_soak.
LATE_PENDING ?= signoff/pending

define late_compare
	sed -n 's/^LATE FAIL seed \([0-9]*\):.*/\1/p' $(1)/verdicts.txt | sort -n > $(1)/found.txt
	sed -n 's/^$(2)  *seeds \([0-9 ]*\) fail.*/\1/p' $(LATE_PENDING) | tr ' ' '\n' | grep . | sort -n > $(1)/listed.txt
	test $$(grep -c "^LATE [A-Z]* seed" $(1)/verdicts.txt) -eq $(3)
	diff $(1)/listed.txt $(1)/found.txt
endef

.PHONY: ci-late ci-late-case late-compare

ci-late:
	$(MAKE) late-report > build/late_report.summary.log 2>&1 || true
	grep "^late-report: " build/late_report.summary.log
	$(MAKE) late-compare

late-compare:
	$(call late_compare,build/late_report,late_report,$(words $(LATE_SEEDS)))

# the comparison must fail against a pending list with a wrong seed
ci-late-case:
	! $(MAKE) late-compare LATE_PENDING=tests/cases/late_misseeded/pending > /dev/null 2>&1

# The soak's misses in CI must be exactly those that signoff/pending lists
# under soak, by check and count, so that a new miss or a fixed one shows.
SOAK_PENDING ?= signoff/pending

ci-soak:
	mkdir -p $(SOAK_OUT)
	$(MAKE) soak > $(SOAK_OUT)/summary.log 2>&1 || true
	grep "^soak: " $(SOAK_OUT)/summary.log
	sed -n '/^misses by check:/,/^soak:/p' $(SOAK_OUT)/summary.log | awk '$$1 ~ /^[0-9]+$$/ { print $$1, $$2 }' | sort > $(SOAK_OUT)/found.txt
	sed -n 's/^soak  //p' $(SOAK_PENDING) | grep -oE "[0-9]+ [a-z_]+ misses" | sed 's/ misses$$//' | sort > $(SOAK_OUT)/listed.txt
	diff $(SOAK_OUT)/listed.txt $(SOAK_OUT)/found.txt
	grep "^late-report: " $(SOAK_OUT)/summary.log
	$(call late_compare,$(SOAK_OUT)/late_report,late_report_soak,$(words $(LATE_SOAK_SEEDS)))

# The comparison must fail against a pending list with a wrong count, and on a seed of a testbench that
# never prints BENCH PASS, which ends with status 0 and no miss of its own.
SOAK_CASE_OUT := build/soak_case

ci-soak-case:
	! $(MAKE) ci-soak SOAK_PENDING=tests/cases/soak_miscounted/pending > /dev/null 2>&1
	rm -rf $(SOAK_CASE_OUT)
	python3 tests/cases/verdict_dropped/drop_verdict.py tb $(SOAK_CASE_OUT)/tb
	! $(MAKE) ci-soak SOAK_OUT=$(SOAK_CASE_OUT) SOAK_SEEDS=1 SOAK_ITERATIONS=2 LATE_SOAK_SEEDS=101 \
	    BENCH_SIM="$(subst tb/,$(SOAK_CASE_OUT)/tb/,$(subst +incdir+tb,+incdir+$(SOAK_CASE_OUT)/tb,$(BENCH_SIM)))" \
	    > $(SOAK_CASE_OUT)/ci.log 2>&1
	grep "^SOAK MISS verdict in seed 1:" $(SOAK_CASE_OUT)/seed_1.log
	test "$$(cat $(SOAK_CASE_OUT)/found.txt)" = "1 verdict"
