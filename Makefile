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
export SRAM_LEFS := $(SRAMS:%=$(KIT)/%.lef)

.PHONY: synth floorplan place early check-floorplan check-floorplan-case power-sources placement-image clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.def

# run-time copies of the SRAM views
# The Liberty copy drops the 0.04 ns pin slew limit, which the SDC replaces.
# The LEF copy gives each input a gate area, so antenna repair protects it.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# synthesis
$(BUILD)/synth.v: $(RTL) $(FUNC_SDC) tools/synth.tcl flow/dont_use.txt $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(@D)
	$(SYNTH) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth.log

# layout stages, each from the database of the one before
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl flow/dont_use.txt $(FUNC_SDC) $(PINS)
	$(PNR) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/power.odb: $(BUILD)/floorplan.odb flow/power.tcl
	$(PNR) -log $(BUILD)/power.log flow/power.tcl

$(BUILD)/scan_swap.odb: $(BUILD)/power.odb flow/scan_swap.tcl flow/setup.tcl
	$(PNR) -log $(BUILD)/scan_swap.log flow/scan_swap.tcl

$(BUILD)/global_place.odb: $(BUILD)/scan_swap.odb flow/global_place.tcl flow/setup.tcl $(FUNC_SDC)
	$(PNR) -log $(BUILD)/global_place.log flow/global_place.tcl

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/setup.tcl
	$(PNR) -log $(BUILD)/scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/placed.def: $(BUILD)/scan_stitch.odb flow/detail_place.tcl flow/setup.tcl $(FUNC_SDC)
	$(PNR) -log $(BUILD)/detail_place.log flow/detail_place.tcl

# checks
early: $(BUILD)/placed.def
	signoff run signoff/parakou_rru.toml --early $(BUILD)/placed.def --out build/signoff_early

check-floorplan: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/placed.def CHECK_PINS=flow/pins $(PNR) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# the check must fail on pin files whose west and east edges are swapped
check-floorplan-case: $(BUILD)/placed.def
	! CHECK_DEF=$(BUILD)/placed.def CHECK_PINS=tests/cases/pins_swapped $(PNR) -log $(BUILD)/check_floorplan_case.log scripts/check_floorplan.tcl
	grep -q "^FAIL pin sides" $(BUILD)/check_floorplan_case.log

# feed points of the grid for sign-off, renewed when the outline changes
power-sources: $(BUILD)/power.odb
	cp $(BUILD)/parakou_rru.power.toml signoff/parakou_rru.power.toml

# picture of the placed design, without the grid and taps
placement-image: $(BUILD)/placed.def
	IMAGE_DEF=$(BUILD)/placed.def IMAGE_FILE=runs/placement.png $(PICTURE) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD) build/signoff_early
