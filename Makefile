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
include tools/power.mk
include tools/sdf.mk
include tools/crosstalk.mk
include tools/noise.mk
include tools/trial.mk

.PHONY: synth floorplan place picture timing check-floorplan check-floorplan-selftest equivalence ci-flow \
    cts global-route route finish gds eco timing-route timing-final check-clock check-clock-selftest clock-picture views \
    check-reset check-reset-selftest \
    check-views check-views-selftest \
    signoff-early signoff-function signoff-timing signoff power-sources ci clean-flow

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/2_3_pdn.odb

place: $(BUILD)/3_3_detail_place.odb

timing: $(BUILD)/reports/timing_place.rpt

cts: $(BUILD)/4_1_cts.odb

global-route: $(BUILD)/5_1_global_route.odb

route: $(BUILD)/5_2_route.odb

# The final layout, from the timing ECO on the routed design, or from the routed
# design itself.
eco gds:
	$(MAKE) $(BUILD)/final.gds FINAL_STAGE=6_1_eco

finish:
	$(MAKE) $(BUILD)/final.gds FINAL_STAGE=5_2_route

timing-route: $(BUILD)/reports/timing_5_2_route.rpt

timing-final: $(BUILD)/reports/timing_6_1_eco.rpt

# Clock insertion and skew of the final layout at both corners.
check-clock: $(BUILD)/final.gds
	$(call clock_check,,)

# Bars of 0.1 ns on skew and on the registers' spread must both be refused.
check-clock-selftest: $(BUILD)/final.gds
	@if $(MAKE) --no-print-directory clock-check-tight > $(BUILD)/clock_tight.log 2>&1; then \
	    cat $(BUILD)/clock_tight.log; echo "check-clock-selftest: bars of 0.1 ns were not refused"; exit 1; fi
	@grep '^FAIL: .* skew ' $(BUILD)/clock_tight.log \
	    || { cat $(BUILD)/clock_tight.log; echo "check-clock-selftest: the skew bar was not refused"; exit 1; }
	@grep '^FAIL: .* register spread ' $(BUILD)/clock_tight.log \
	    || { cat $(BUILD)/clock_tight.log; echo "check-clock-selftest: the spread bar was not refused"; exit 1; }
	@echo "check-clock-selftest: bars of 0.1 ns on skew and spread were refused"

# The routed clk_pg tree over the outline, with the root gate and the macros'
# clock pins marked.
PYTHON_EXE ?= python3
CLOCK_PICTURE := $(BUILD)/clock_tree.png

clock-picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/clock_picture.py --def $(BUILD)/final.def --lef $(SRAM_LEFS) --out $(CLOCK_PICTURE)

.PHONY: clock-check-tight
clock-check-tight:
	$(call clock_check,tight_,CLOCK_SKEW_LIMIT=0.1 CLOCK_SPREAD_LIMIT=0.1)

# Each reset tree's levels, buffers, latest arrival, longest chain and worst
# transitions at the slow corner, held to the depth that the settings state for it
# and to the transition bar.
check-reset: $(BUILD)/final.gds
	$(call reset_check,$(BUILD)/final.odb,reset)

# Three buffers strung ahead of one reset pin must be refused for the chain, and
# every tree buffer at the smallest size for its transitions.
RESET_DAMAGED := $(BUILD)/reset_string.odb
RESET_SMALL := $(BUILD)/reset_small.odb

check-reset-selftest: $(BUILD)/final.gds
	$(call reset_damage,$(BUILD)/final.odb,$(RESET_DAMAGED),3,string)
	@if $(MAKE) --no-print-directory reset-check-damaged > $(BUILD)/reset_string.log 2>&1; then \
	    cat $(BUILD)/reset_string.log; echo "check-reset-selftest: the string of buffers was not refused"; exit 1; fi
	@grep '^FAIL: .*more than the tree' $(BUILD)/reset_string.log \
	    || { cat $(BUILD)/reset_string.log; echo "check-reset-selftest: refused, but not for the chain"; exit 1; }
	@echo "check-reset-selftest: the string of buffers was refused"
	$(call reset_damage,$(BUILD)/final.odb,$(RESET_SMALL),0,downsize)
	@if $(MAKE) --no-print-directory reset-check-small > $(BUILD)/reset_small.log 2>&1; then \
	    cat $(BUILD)/reset_small.log; echo "check-reset-selftest: the smallest buffers were not refused"; exit 1; fi
	@grep '^FAIL: .*above the bar' $(BUILD)/reset_small.log \
	    || { cat $(BUILD)/reset_small.log; echo "check-reset-selftest: refused, but not for a transition"; exit 1; }
	@echo "check-reset-selftest: the tree at the smallest size was refused"

.PHONY: reset-check-damaged reset-check-small
reset-check-damaged:
	$(call reset_check,$(RESET_DAMAGED),reset_string)

reset-check-small:
	$(call reset_check,$(RESET_SMALL),reset_small)

views: $(VIEWS)/done

# Every view read back as the chip will read it: LEF, netlist, both SDC and each
# Liberty model.
check-views: $(VIEWS)/done $(VIEWS)/$(DESIGN).stil $(VIEWS)/$(DESIGN)_transition.stil
	$(call views_check,$(VIEWS),views_check)
	$(STIL_CHECK) --stil $(VIEWS)/$(DESIGN).stil
	$(TRANSITION_STIL_CHECK) --stil $(VIEWS)/$(DESIGN)_transition.stil

# Copies of the views with one fault each must be refused, and the fault named,
# while an undamaged copy passes: a pin dropped from the LEF, an SRAM of the netlist
# given an unknown cell, a port renamed in the shift SDC and a Liberty model missing.
VIEWS_DAMAGED := $(BUILD)/views_damaged
VIEW_DAMAGES := lef_pin:scan_mode netlist_cell:RM_IHPSG13_2P_256x32_c2_bm_bist_unknown \
    sdc_port:scan_enable liberty_missing:$(DESIGN)_shift_fast.lib

check-views-selftest: $(VIEWS)/done
	@rm -rf $(VIEWS_DAMAGED); mkdir -p $(VIEWS_DAMAGED)/clean
	cp $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/*.sdc $(VIEWS)/*.lib $(VIEWS_DAMAGED)/clean
	@for damage in $(VIEW_DAMAGES); do cp -r $(VIEWS_DAMAGED)/clean $(VIEWS_DAMAGED)/$${damage%%:*}; done
	perl -0pi -e 's/^  PIN scan_mode\n.*?^  END scan_mode\n//ms' $(VIEWS_DAMAGED)/lef_pin/$(DESIGN).lef
	sed -i 's/^ *RM_IHPSG13_2P_256x32_c2_bm_bist \(\\u_log1\.\)/ RM_IHPSG13_2P_256x32_c2_bm_bist_unknown \1/' \
	    $(VIEWS_DAMAGED)/netlist_cell/$(DESIGN).v
	sed -i 's/get_ports {scan_en}/get_ports {scan_enable}/' $(VIEWS_DAMAGED)/sdc_port/$(DESIGN)_shift.sdc
	rm $(VIEWS_DAMAGED)/liberty_missing/$(DESIGN)_shift_fast.lib
	@status=0; \
	if ! $(MAKE) --no-print-directory views-check-copy VIEWS_COPY=$(VIEWS_DAMAGED)/clean > $(VIEWS_DAMAGED)/clean.log 2>&1; then \
	    cat $(VIEWS_DAMAGED)/clean.log; echo "check-views-selftest: the undamaged copy was refused"; status=1; \
	else echo "check-views-selftest: the undamaged copy passed"; fi; \
	for damage in $(VIEW_DAMAGES); do \
	    name=$${damage%%:*}; token=$${damage#*:}; log=$(VIEWS_DAMAGED)/$$name.log; \
	    if diff -rq $(VIEWS_DAMAGED)/clean $(VIEWS_DAMAGED)/$$name > /dev/null; then \
	        echo "check-views-selftest: $$name left the copy unchanged"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory views-check-copy VIEWS_COPY=$(VIEWS_DAMAGED)/$$name > $$log 2>&1; then \
	        cat $$log; echo "check-views-selftest: $$name was not refused"; status=1; \
	    elif ! grep '^FAIL: ' $$log | grep -F -- "$$token"; then \
	        cat $$log; echo "check-views-selftest: $$name was refused without naming $$token"; status=1; \
	    else echo "check-views-selftest: $$name was refused"; fi; \
	done; exit $$status

.PHONY: views-check-copy
views-check-copy:
	$(call views_check,$(VIEWS_COPY),views_check_$(notdir $(VIEWS_COPY)))

# SCAN TEST
# Stuck-at patterns for release 1.6's routed netlist under the test protocol of
# Osier-APG integration notes, Scan. The generator runs in a virtual environment
# of its own, because its SAT solver comes from the package registry.
ATPG_ENV := build/atpg_venv
ATPG_PYTHON := $(ATPG_ENV)/bin/python
ATPG_SEED := 1
ATPG_THREADS := 4
ATPG_NETLIST ?= $(BUILD)/final.v
ATPG_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
ATPG_DIR ?= $(BUILD)/atpg
ATPG_OPTIONS ?=
STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG := $(ATPG_PYTHON) scripts/atpg.py --liberty $(STDCELL_TYP_LIB) --seed $(ATPG_SEED) --threads $(ATPG_THREADS)

$(ATPG_PYTHON):
	python3 -m venv --system-site-packages $(ATPG_ENV)
	$(ATPG_ENV)/bin/pip install -q python-sat==1.9.dev24
	$(ATPG_PYTHON) -c "import numpy, pysat.solvers"

$(STAMPS)/atpg.md5: FORCE
	$(call write_stamp,$(ATPG_NETLIST) $(ATPG_CHAINS) $(STDCELL_TYP_LIB) $(wildcard scripts/atpg.py scripts/atpg/*.py))

$(ATPG_DIR)/patterns.json: $(STAMPS)/atpg.md5 $(ATPG_PYTHON)
	@rm -rf $(ATPG_DIR); mkdir -p $(ATPG_DIR) $(LOGS)
	$(ATPG) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --out $(ATPG_DIR) $(ATPG_OPTIONS) \
	    > $(LOGS)/atpg.log 2>&1 || { tail -n 30 $(LOGS)/atpg.log; rm -f $@; exit 1; }
	@test -s $(ATPG_DIR)/faults.tsv && test -s $(ATPG_DIR)/coverage.rpt \
	    || { echo "atpg: no fault list or coverage report in $(ATPG_DIR)"; rm -f $@; exit 1; }

.PHONY: atpg atpg-selftest scan-views check-stil check-stil-selftest
atpg: $(ATPG_DIR)/patterns.json
	@cat $(ATPG_DIR)/coverage.rpt

# A netlist with a known redundant fault and a known detectable one, and a copy
# whose claimed redundant fault is detectable, which must be refused.
atpg-selftest: $(ATPG_PYTHON)
	@mkdir -p $(BUILD)/atpg_selftest
	$(ATPG) --selftest --out $(BUILD)/atpg_selftest
	@if $(ATPG) --selftest --selftest-expect-wrong --out $(BUILD)/atpg_selftest_wrong \
	        > $(BUILD)/atpg_selftest_wrong.log 2>&1; then \
	    cat $(BUILD)/atpg_selftest_wrong.log; echo "atpg-selftest: a detectable fault claimed redundant was not refused"; exit 1; fi
	@grep '^SELFTEST FAIL' $(BUILD)/atpg_selftest_wrong.log \
	    || { cat $(BUILD)/atpg_selftest_wrong.log; echo "atpg-selftest: refused without a verdict"; exit 1; }
	@echo "atpg-selftest: a detectable fault claimed redundant was refused"

# The pattern set as STIL, then copied with the fault list and the coverage report
# beside the other hand-off views.
STIL_FILE ?= $(ATPG_DIR)/$(DESIGN).stil
STIL_CHECK = python3 scripts/stil.py check --patterns $(ATPG_DIR)/patterns.json \
    --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS)

$(STIL_FILE): $(ATPG_DIR)/patterns.json scripts/stil.py
	python3 scripts/stil.py write --patterns $(ATPG_DIR)/patterns.json --out $@.new && mv $@.new $@

$(VIEWS)/$(DESIGN).stil: $(STIL_FILE) $(VIEWS)/done
	cp $(ATPG_DIR)/faults.tsv $(VIEWS)/$(DESIGN)_faults.tsv
	cp $(ATPG_DIR)/coverage.rpt $(VIEWS)/$(DESIGN)_scan_coverage.rpt
	cp $(STIL_FILE) $@

scan-views: $(VIEWS)/$(DESIGN).stil $(VIEWS)/$(DESIGN)_transition.stil

check-stil: $(STIL_FILE)
	$(STIL_CHECK) --stil $(STIL_FILE)

check-stil-selftest: $(STIL_FILE)
	python3 scripts/stil.py selftest --stil $(STIL_FILE) --patterns $(ATPG_DIR)/patterns.json \
	    --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --work $(dir $(STIL_FILE))stil_selftest

# TRANSITION PATTERNS
# Launch on capture under the at-speed protocol of Osier-APG integration notes,
# Scan, on the same netlist and chains as the stuck-at set.
ATPG_TRANSITION_DIR ?= $(BUILD)/atpg_transition
ATPG_TRANSITION_THREADS := 8
ATPG_TRANSITION_OPTIONS ?=
# A targeted pattern's free bits repeat the care bit before them on the chain,
# which cuts the launch and capture power by 13% at the worst pattern (run 35).
ATPG_TRANSITION_FILL := adjacent
TRANSITION_STIL ?= $(ATPG_TRANSITION_DIR)/$(DESIGN)_transition.stil
ATSPEED_SDC := constraints/$(DESIGN)_atspeed.sdc

# The flops masked at the capture pulse are those where an exception inside one
# clock of the at-speed constraints ends.
$(STAMPS)/atpg_transition.md5: FORCE
	$(call write_stamp,$(ATPG_NETLIST) $(ATPG_CHAINS) $(STDCELL_TYP_LIB) $(ATSPEED_SDC) \
	    $(wildcard scripts/atpg.py scripts/atpg/*.py) scripts/check_atspeed_masks.py)

$(ATPG_TRANSITION_DIR)/patterns.json: $(STAMPS)/atpg_transition.md5 $(ATPG_PYTHON)
	@rm -rf $(ATPG_TRANSITION_DIR); mkdir -p $(ATPG_TRANSITION_DIR) $(LOGS)
	$(ATPG_PYTHON) scripts/atpg.py --liberty $(STDCELL_TYP_LIB) --seed $(ATPG_SEED) --threads $(ATPG_TRANSITION_THREADS) \
	    --fault-model transition --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --out $(ATPG_TRANSITION_DIR) \
	    --masked-sdc $(ATSPEED_SDC) --fill $(ATPG_TRANSITION_FILL) $(ATPG_TRANSITION_OPTIONS) > $(LOGS)/atpg_transition.log 2>&1 || { tail -n 30 $(LOGS)/atpg_transition.log; rm -f $@; exit 1; }
	@test -s $(ATPG_TRANSITION_DIR)/faults.tsv && test -s $(ATPG_TRANSITION_DIR)/coverage.rpt \
	    || { echo "atpg-transition: no fault list or coverage report in $(ATPG_TRANSITION_DIR)"; rm -f $@; exit 1; }

.PHONY: atpg-transition check-atspeed-masks check-atspeed-masks-selftest check-stil-transition \
    check-stil-transition-selftest
atpg-transition: $(ATPG_TRANSITION_DIR)/patterns.json
	@cat $(ATPG_TRANSITION_DIR)/coverage.rpt

# The transition set as STIL, with the at-speed timing of the launch and capture,
# beside the stuck-at set in the views.
TRANSITION_STIL_CHECK = python3 scripts/stil.py check --patterns $(ATPG_TRANSITION_DIR)/patterns.json \
    --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS)

$(TRANSITION_STIL): $(ATPG_TRANSITION_DIR)/patterns.json scripts/stil.py
	python3 scripts/stil.py write --patterns $(ATPG_TRANSITION_DIR)/patterns.json --out $@.new && mv $@.new $@

$(VIEWS)/$(DESIGN)_transition.stil: $(TRANSITION_STIL) $(VIEWS)/done
	cp $(ATPG_TRANSITION_DIR)/faults.tsv $(VIEWS)/$(DESIGN)_transition_faults.tsv
	cp $(ATPG_TRANSITION_DIR)/coverage.rpt $(VIEWS)/$(DESIGN)_transition_coverage.rpt
	cp $(TRANSITION_STIL) $@

check-stil-transition: $(TRANSITION_STIL)
	$(TRANSITION_STIL_CHECK) --stil $(TRANSITION_STIL)

check-stil-transition-selftest: $(TRANSITION_STIL)
	python3 scripts/stil.py selftest --stil $(TRANSITION_STIL) --patterns $(ATPG_TRANSITION_DIR)/patterns.json \
	    --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --work $(dir $(TRANSITION_STIL))stil_selftest

# Every endpoint of an exception inside one clock in the at-speed constraints must
# be masked at the capture pulse of every transition pattern.
check-atspeed-masks: $(ATPG_TRANSITION_DIR)/patterns.json
	python3 scripts/check_atspeed_masks.py --sdc $(ATSPEED_SDC) --netlist $(ATPG_NETLIST) \
	    --patterns $(ATPG_TRANSITION_DIR)/patterns.json

check-atspeed-masks-selftest: $(ATPG_TRANSITION_DIR)/patterns.json
	python3 scripts/check_atspeed_masks.py --sdc $(ATSPEED_SDC) --netlist $(ATPG_NETLIST) \
	    --patterns $(ATPG_TRANSITION_DIR)/patterns.json --selftest

# The observation flops that miss the clk_pg period on a layout, from a sign-off
# run's layout and slow parasitics, for the atspeed bound's list. The list is
# typed into the atspeed constraints by hand when the layout changes.
ATSPEED_RUN ?= build/signoff/full
.PHONY: atspeed-misses
atspeed-misses:
	@test -s $(ATSPEED_RUN)/parasitics/slow_1p08V_125C.spef \
	    || { echo "atspeed-misses: no slow parasitics in $(ATSPEED_RUN)"; exit 1; }
	@mkdir -p $(REPORTS)
	ATSPEED_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" ATSPEED_ODB=$(ATSPEED_RUN)/layout/final.odb \
	    ATSPEED_SPEF=$(ATSPEED_RUN)/parasitics/slow_1p08V_125C.spef ATSPEED_SDC=$(ATSPEED_SDC) \
	    ATSPEED_OUT=$(REPORTS) openroad -no_splash -no_init -threads $(THREADS) -exit flow/report_atspeed_misses.tcl
	@cat $(REPORTS)/atspeed_misses.rpt

# RELEASE 1.11 LAYOUT
# The final DEF, GDS and netlist built from the RTL must carry the sums of release
# 1.11's layout, the first since release 1.8's (flow/release18.md5, which releases
# 1.8 to 1.10 checked). make layout-sums writes the file from a build.
LAYOUT_SUMS := flow/release111.md5

.PHONY: check-layout-sums check-layout-sums-selftest layout-sums
check-layout-sums: $(BUILD)/final.gds
	cd $(BUILD) && md5sum --strict -c $(CURDIR)/$(LAYOUT_SUMS)

check-layout-sums-selftest: $(BUILD)/final.gds
	@sed -e '1 {s/^0/Z/; s/^[1-9a-f]/0/; s/^Z/1/}' $(LAYOUT_SUMS) > $(BUILD)/layout_sums_damaged.md5
	@if (cd $(BUILD) && md5sum --strict -c layout_sums_damaged.md5) > $(BUILD)/layout_sums_damaged.log 2>&1; then \
	    cat $(BUILD)/layout_sums_damaged.log; echo "check-layout-sums-selftest: a wrong sum was not refused"; exit 1; fi
	@grep -q 'FAILED' $(BUILD)/layout_sums_damaged.log \
	    || { cat $(BUILD)/layout_sums_damaged.log; echo "check-layout-sums-selftest: refused without a failed file"; exit 1; }
	@echo "check-layout-sums-selftest: a wrong sum was refused"

layout-sums: $(BUILD)/final.gds
	cd $(BUILD) && md5sum final.def final.gds final.v > $(CURDIR)/$(LAYOUT_SUMS)

picture: $(BUILD)/$(DESIGN)_place.png

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl \
    $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef))

# The functional design is judged as placed, and the spare cells apart.
check-floorplan: $(BUILD)/3_4_spares.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_3_detail_place.def --spares-def $(BUILD)/3_4_spares.def

# The bad floorplan must be refused: its check exits 1 and names its faults. So
# must a spare stage that moved a placed cell and left a group one gate short.
SPARES_BAD := $(BUILD)/spares_bad.def

check-floorplan-selftest: $(BUILD)/3_4_spares.odb
	@mkdir -p $(BUILD)
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/osier_apg.def > $(BUILD)/floorplan_bad.log; \
	    status=$$?; cat $(BUILD)/floorplan_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^FAIL: ' $(BUILD)/floorplan_bad.log; then \
	        echo "check-floorplan-selftest: the bad floorplan was not refused (exit $$status)"; exit 1; \
	    fi
	@echo "check-floorplan-selftest: the bad floorplan was refused"
	@moved=$$(awk '$$1 == "-" && $$3 ~ /^sg13g2_(nand|nor|a2|o2|inv)/ && $$2 !~ /^spare_/ && / PLACED / { print $$2; exit }' \
	    $(BUILD)/3_3_detail_place.def); \
	    MOVED=$$moved perl -ne 'next if /^ *- spare_g00_xor2_1_0 /; s/^( *- \Q$$ENV{MOVED}\E \S+ \+ PLACED \( )(\d+)/$$1.($$2 + 480)/e; print' \
	    $(BUILD)/3_4_spares.def > $(SPARES_BAD); \
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_3_detail_place.def --spares-def $(SPARES_BAD) > $(BUILD)/spares_bad.log; \
	    status=$$?; grep -E '^(spares|FAIL): ' $(BUILD)/spares_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL: spare stage moved or changed $$moved\$$" $(BUILD)/spares_bad.log \
	        || ! grep -q '^FAIL: spare_g00 holds 0 sg13g2_xor2_1' $(BUILD)/spares_bad.log; then \
	        echo "check-floorplan-selftest: the bad spare stage was not refused (exit $$status)"; exit 1; \
	    fi
	@echo "check-floorplan-selftest: the bad spare stage was refused"

equivalence: $(EQUIV_RESULT)

# Synthesis, floorplan, power grid, scan swap, global placement and stitching,
# held to the constraint, macro and supply gates.
ci-flow: $(BUILD)/3_2_scan_stitch.odb
	$(ci_gates)

# SIGN-OFF
signoff-early: $(BUILD)/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/early --early $(BUILD)/3_2_scan_stitch.def

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --out build/signoff/function --only lock,design,bench,coverage,mutants

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/timing --only slack,electrical,clocks

# Feed points of the static IR-drop analysis, from the routed layout.
power-sources: $(BUILD)/final.gds
	python3 scripts/power_sources.py --def $(BUILD)/final.def --out signoff/$(DESIGN).power.toml

# ELECTROMIGRATION
# Average current in every segment and via of the supply grid, from the static
# analysis of the workload run and of the memory BIST run, held to the technology
# LEF's limits, and a bound on each clock net. Both runs must be of the layout
# that is judged.
EM_WORKLOAD ?= build/signoff/full
EM_BIST ?= build/signoff/bist
EM_DEF ?= $(BUILD)/final.def
EM_DIR ?= $(BUILD)/em
EM_SPEF = $(EM_WORKLOAD)/parasitics/slow_1p08V_125C.spef
EM_CHECK = $(PYTHON_EXE) scripts/check_em.py --def $(EM_DEF) --tech-lef $(TECH_LEF) \
    $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
    $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--liberty $(lib)) \
    --sources signoff/$(DESIGN).power.toml --clocks signoff/$(DESIGN).limits.toml

.PHONY: check-em check-em-selftest power-bist

check-em:
	@mkdir -p $(EM_DIR)
	@$(EM_CHECK) --run workload=$(EM_WORKLOAD) --run bist=$(EM_BIST) --spef $(EM_SPEF) > $(EM_DIR)/check_em.rpt; \
	    status=$$?; cat $(EM_DIR)/check_em.rpt; exit $$status

# Copies of the workload run, each with one fault, must be refused for that fault,
# while an unchanged copy passes: one Metal1 segment at a thousand times its
# current, TopMetal1 renamed, a file cut short, a file missing, a current that is
# not a number, a segment moved off the grid, clk_pg at 1 ps, a cell moved in the
# layout that the run reports, and one cell at 0.5 W.
EM_CASES := $(EM_DIR)/selftest
EM_FAULTS := over_limit:'^FAIL: over_limit VDD Metal1: .* of the limit' \
    renamed:'^FAIL: .*VSS.current.csv: unknown layer TopMetal9' \
    truncated:'^FAIL: .*VDD.current.csv: (the last line is cut short|.* segments read, the analysis log states)' \
    missing:'^FAIL: missing current file .*VSS.current.csv' \
    unparsed:'^FAIL: .*VSS.current.csv: cannot parse line 1000:' \
    off_grid:'^FAIL: off_grid VDD: no shape of Metal1 holds the segment node at \(-50\.000' \
    clock:'^FAIL: clock clk_pg net .*: bound' \
    other_layout:'^FAIL: other_layout: .* was run on another layout' \
    heavy_cell:'^FAIL: heavy_cell (VDD|VSS) rail loads: '

check-em-selftest:
	@rm -rf $(EM_CASES); mkdir -p $(EM_CASES)
	@for case in clean over_limit renamed truncated missing unparsed off_grid clock other_layout heavy_cell; do \
	    mkdir -p $(EM_CASES)/$$case/ir $(EM_CASES)/$$case/layout $(EM_CASES)/$$case/power; \
	    ln -s $(abspath $(EM_WORKLOAD))/layout/final.def $(EM_CASES)/$$case/layout/final.def; \
	    ln -s $(abspath $(EM_WORKLOAD))/power/instances.tsv $(EM_CASES)/$$case/power/instances.tsv; \
	    for file in VDD.current.csv VSS.current.csv VDD.log VSS.log; do \
	        ln -s $(abspath $(EM_WORKLOAD))/ir/$$file $(EM_CASES)/$$case/ir/$$file; done; \
	done
	@cd $(EM_CASES) && rm over_limit/ir/VDD.current.csv && \
	    awk -F, '$$1 == "Metal1" && $$4 == "Metal1" && $$7 + 0 > top { top = $$7 + 0; line = NR } END { print line }' \
	        $(abspath $(EM_WORKLOAD))/ir/VDD.current.csv > over_limit/line && \
	    awk -F, -v OFS=, -v line=$$(cat over_limit/line) 'NR == line { $$7 = sprintf("%.3e", $$7 * 1000) } { print }' \
	        $(abspath $(EM_WORKLOAD))/ir/VDD.current.csv > over_limit/ir/VDD.current.csv
	@cd $(EM_CASES) && rm renamed/ir/VSS.current.csv && \
	    sed 's/^TopMetal1,/TopMetal9,/' $(abspath $(EM_WORKLOAD))/ir/VSS.current.csv > renamed/ir/VSS.current.csv
	@cd $(EM_CASES) && rm truncated/ir/VDD.current.csv && \
	    head -c $$(( $$(stat -c %s $(abspath $(EM_WORKLOAD))/ir/VDD.current.csv) / 2 + 7 )) \
	        $(abspath $(EM_WORKLOAD))/ir/VDD.current.csv > truncated/ir/VDD.current.csv
	@cd $(EM_CASES) && rm missing/ir/VSS.current.csv
	@cd $(EM_CASES) && rm unparsed/ir/VSS.current.csv && \
	    awk -F, -v OFS=, 'NR == 1000 { $$7 = "1.0e-0x5" } { print }' \
	        $(abspath $(EM_WORKLOAD))/ir/VSS.current.csv > unparsed/ir/VSS.current.csv
	@cd $(EM_CASES) && rm off_grid/ir/VDD.current.csv && \
	    awk -F, -v OFS=, '!moved && $$1 == "Metal1" && $$4 == "Metal1" { $$2 = "-50.0000"; moved = 1 } { print }' \
	        $(abspath $(EM_WORKLOAD))/ir/VDD.current.csv > off_grid/ir/VDD.current.csv
	@cd $(EM_CASES) && rm other_layout/layout/final.def && \
	    awk '!moved && / \+ PLACED \( / { sub(/ \+ PLACED \( /, " + PLACED ( 480"); moved = 1 } { print }' \
	        $(abspath $(EM_WORKLOAD))/layout/final.def > other_layout/layout/final.def
	@cd $(EM_CASES) && rm heavy_cell/power/instances.tsv && \
	    awk -F '\t' -v OFS='\t' 'NR == 2 { $$NF = "0.5" } { print }' \
	        $(abspath $(EM_WORKLOAD))/power/instances.tsv > heavy_cell/power/instances.tsv
	@status=0; \
	if $(EM_CHECK) --run clean=$(EM_CASES)/clean --spef $(EM_SPEF) > $(EM_CASES)/clean.log 2>&1 \
	    && grep -q '^check-em: PASS$$' $(EM_CASES)/clean.log; then \
	    echo "check-em-selftest: the unchanged copy passed"; \
	else cat $(EM_CASES)/clean.log; echo "check-em-selftest: the unchanged copy was refused"; status=1; fi; \
	for fault in $(EM_FAULTS); do \
	    name=$${fault%%:*}; pattern=$${fault#*:}; log=$(EM_CASES)/$$name.log; \
	    extra=; if [ $$name = clock ]; then extra="--clock clk_pg=0.001"; fi; \
	    if $(EM_CHECK) --run $$name=$(EM_CASES)/$$name --spef $(EM_SPEF) $$extra > $$log 2>&1; then \
	        cat $$log; echo "check-em-selftest: $$name was not refused"; status=1; \
	    elif ! grep -m 1 -E -- "$$pattern" $$log; then \
	        grep '^FAIL: ' $$log; echo "check-em-selftest: $$name was refused, but not for its fault"; status=1; \
	    else echo "check-em-selftest: $$name was refused"; fi; \
	done; exit $$status

# MEMORY BIST POWER RUN
# A power and static IR-drop run of the sign-off with the memory BIST as its
# workload, counted between the bench's FIGURE mbist_start_ns and mbist_end_ns.
# The locked limits file is copied with that workload and window, and the
# configuration is copied to include the copy. POWER_BIST_LAYOUT names another
# folder for the DEF, GDS and netlists.
BIST_RUN := test=mbist,seed=1
BIST_BENCH_LOG ?= build/signoff/full/bench/run.$(BIST_RUN).log
POWER_BIST_CONFIG ?= build/signoff_bist
POWER_BIST_OUT ?= build/signoff/bist
POWER_BIST_LAYOUT ?= $(BUILD)

power-bist:
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "mbist_start_ns" { print $$3 }' '$(BIST_BENCH_LOG)' 2>/dev/null | tail -n 1); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "mbist_end_ns" { print $$3 }' '$(BIST_BENCH_LOG)' 2>/dev/null | tail -n 1); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then \
	    echo "power-bist: no FIGURE mbist_start_ns and mbist_end_ns in $(BIST_BENCH_LOG)"; exit 1; fi; \
	echo "power-bist: memory BIST window $$start to $$end ns"; \
	mkdir -p $(POWER_BIST_CONFIG) && \
	awk -v start=$$start -v end=$$end ' \
	    /^\[/ { inside = ($$0 == "[power]") } \
	    inside && /^(workload|from_ns|to_ns) *=/ { next } \
	    { print } \
	    $$0 == "[power]" { print "workload = \"$(BIST_RUN)\""; print "from_ns = " start; print "to_ns = " end; found = 1 } \
	    END { exit !found }' signoff/$(DESIGN).limits.toml > $(POWER_BIST_CONFIG)/$(DESIGN).limits.toml \
	    || { echo "power-bist: no [power] table in signoff/$(DESIGN).limits.toml"; exit 1; }; \
	sed -e 's|"signoff/$(DESIGN).limits.toml"|"$(POWER_BIST_CONFIG)/$(DESIGN).limits.toml"|' \
	    -e '/^\[files\]/,/^\[/ s|"$(BUILD)/|"$(POWER_BIST_LAYOUT)/|' \
	    $(SIGNOFF_CONFIG) > $(POWER_BIST_CONFIG)/$(DESIGN).toml; \
	grep -q '"$(POWER_BIST_CONFIG)/$(DESIGN).limits.toml"' $(POWER_BIST_CONFIG)/$(DESIGN).toml \
	    || { echo "power-bist: the configuration does not include signoff/$(DESIGN).limits.toml"; exit 1; }; \
	signoff validate $(POWER_BIST_CONFIG)/$(DESIGN).toml || exit 1; \
	signoff run $(POWER_BIST_CONFIG)/$(DESIGN).toml --only power,ir --out $(POWER_BIST_OUT) || exit 1; \
	for net in VDD VSS; do test -s $(POWER_BIST_OUT)/ir/$$net.current.csv \
	    || { echo "power-bist: no $(POWER_BIST_OUT)/ir/$$net.current.csv"; exit 1; }; done

# FULL SIGN-OFF
# The layout from the RTL, the views with the scan patterns, the sign-off command on
# the final layout, then the checks of our own that it does not make. The pattern
# check runs the chain test and every pattern on the routed netlist, and so does
# each sampled fault that the generator calls untestable; each chain fault of the
# sample runs the chain test alone and must fail it.
OWN_CHECKS := check-floorplan check-floorplan-selftest check-clock check-clock-selftest check-reset \
    check-reset-selftest check-views check-views-selftest scan-flush scan-flush-selftest xcheck-rtl \
    xcheck-netlist xcheck-selftest equivalence equivalence-release16 equivalence-release16-selftest mbist-faults \
    mbist-faults-selftest stop-restart-seeds check-em check-em-selftest \
    timing-capture atpg-selftest check-stil-selftest check-layout-sums check-layout-sums-selftest \
    check-atspeed-masks check-atspeed-masks-selftest check-stil-transition-selftest

# SIGNOFF_FLAGS=--record renews the recorded figures, and --release applies the
# release bars.
SIGNOFF_FLAGS ?=

signoff: eco views scan-views coupled-views $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_FLAGS); \
	    status=$$?; \
	    $(MAKE) --no-print-directory power-bist || status=1; \
	    $(MAKE) --no-print-directory -k $(OWN_CHECKS) NETLIST=$(abspath $(BUILD))/final.v \
	        EQ_NETLIST=$(BUILD)/final.v || status=1; \
	    $(MAKE) --no-print-directory pattern-check NETLIST=$(abspath $(BUILD))/final.v \
	        FAULT_SHARE= PATTERN_JOBS=8 || status=1; \
	    $(MAKE) --no-print-directory pattern-check-selftest NETLIST=$(abspath $(BUILD))/final.v \
	        SHARE=0.1 PATTERN_JOBS=8 || status=1; \
	    $(MAKE) --no-print-directory pattern-check-transition NETLIST=$(abspath $(BUILD))/final.v \
	        FAULT_SHARE= PATTERN_JOBS=8 || status=1; \
	    $(MAKE) --no-print-directory pattern-check-transition-selftest NETLIST=$(abspath $(BUILD))/final.v \
	        SHARE=0.1 PATTERN_JOBS=8 || status=1; \
	    $(MAKE) --no-print-directory sdf-sample sdf-sample-selftest SDF_NETLIST=$(abspath $(BUILD))/final.v \
	        SDF_SPEF=$(abspath build/signoff/full/parasitics/slow_1p08V_125C.spef) || status=1; \
	    $(MAKE) --no-print-directory shift-power || status=1; \
	    $(MAKE) --no-print-directory -k capture-power capture-power-selftest || status=1; \
	    $(MAKE) --no-print-directory -k crosstalk crosstalk-selftest glitch glitch-selftest || status=1; \
	    $(MAKE) --no-print-directory glitch GLITCH_SPEF=$(XT_DIR)/slow.spef || status=1; \
	    exit $$status

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)
