DESIGN := osier_apg
THREADS := 8
BUILD := build/$(DESIGN)

# KIT VIEWS, READ IN PLACE
# The cells' views come from the flow platform's copy of the kit, which sign-off
# reads too. An SRAM's LEF comes from there where the platform has it, else from the
# kit. Its Liberty always comes from the kit, because the platform's copy states the
# read data's capacitance limit in farads, which the tools read as zero.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT)/sg13g2_sram/$(1)/$(2)))
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(call sram_view,lef,$(macro).lef))
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Stages from the clock tree on are timed and repaired at both corners.
CORNERS := slow fast

# DESIGN INPUTS
RTL_FILE_LIST := rtl/files.f
SDC_FILE := constraints/$(DESIGN)_flow.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/flow.mk
include tools/sim.mk

.PHONY: synth floorplan place picture timing check-floorplan check-floorplan-selftest equivalence ci-flow \
    signoff-early signoff-function ci clean-flow

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/2_3_pdn.odb

place: $(BUILD)/3_3_detail_place.odb

timing: $(BUILD)/reports/timing_place.rpt

picture: $(BUILD)/$(DESIGN)_place.png

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl \
    $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef))

check-floorplan: $(BUILD)/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_3_detail_place.def

# The bad floorplan must be refused: its check exits 1 and names its faults.
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/osier_apg.def > $(BUILD)/floorplan_bad.log; \
	    status=$$?; cat $(BUILD)/floorplan_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^FAIL: ' $(BUILD)/floorplan_bad.log; then \
	        echo "check-floorplan-selftest: the bad floorplan was not refused (exit $$status)"; exit 1; \
	    fi
	@echo "check-floorplan-selftest: the bad floorplan was refused"

equivalence: $(EQUIV_RESULT)

# Synthesis, floorplan, power grid, scan swap, global placement and stitching,
# held to the constraint, macro and supply gates.
ci-flow: $(BUILD)/3_2_scan_stitch.odb
	$(ci_gates)

# SIGN-OFF
signoff-early: $(BUILD)/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/early --early $(BUILD)/3_2_scan_stitch.def

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/function --only lock,design,bench

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)
