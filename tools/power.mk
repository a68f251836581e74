# SCAN SHIFT POWER
# The layout tool weighs an SRAM access by the product of the enables' duties,
# which misses how the enables move together. The second tool run therefore
# charges each macro its access energy counted edge by edge in the simulation.
POWER_LAYOUT ?= $(BUILD)
POWER_DB ?= $(POWER_LAYOUT)/final.odb
POWER_NETLIST ?= $(POWER_LAYOUT)/final.v
POWER_PATTERNS ?= $(POWER_LAYOUT)/atpg/patterns.json
POWER_SIGNOFF ?= build/signoff/full
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_DIR ?= $(BUILD)/shift_power
POWER_FIRST ?= 0
POWER_COUNT ?= 20
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_TOOL ?= $(LAYOUT_TOOL)
POWER_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_CHECKER ?= scripts/pattern_check.py
POWER_SCRIPT = python3 scripts/shift_power.py --work $(POWER_DIR) --checker $(POWER_CHECKER)
power_tool = POWER_LIBS="$(POWER_STDCELL_LIB) $(POWER_SRAM_LIBS)" POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
  POWER_DIR=$(abspath $(POWER_DIR)) SUPPLY_VOLTS=1.2 POWER_STEP=$(1) \
  $(POWER_TOOL) -threads $(POWER_THREADS) -exit flow/shift_power.tcl > $(POWER_DIR)/$(1).log 2>&1 \
  || { tail -n 20 $(POWER_DIR)/$(1).log; echo "SHIFT POWER FAIL: the $(1) step of the layout tool failed"; exit 1; }

.PHONY: shift-power

shift-power:
	@for file in $(POWER_DB) $(POWER_NETLIST) $(POWER_PATTERNS) $(POWER_SPEF) $(POWER_SIGNOFF)/report.json; do \
	    test -f $$file || { echo "SHIFT POWER FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	@$(POWER_SCRIPT) bench --netlist $(POWER_NETLIST) --patterns $(POWER_PATTERNS) \
	    --first $(POWER_FIRST) --count $(POWER_COUNT)
	@printf "%s\n" $(GATE_SOURCES) > $(POWER_DIR)/design.f
	@status=0; timeout $(POWER_TIMEOUT) $(POPPY) sim -f $(POWER_DIR)/design.f -f $(POWER_DIR)/files.f \
	    --top shift_power_tb --timescale 1ns/1ps --threads $(POWER_THREADS) -nospecify \
	    $$(cat $(POWER_DIR)/plusargs) +dump=$(POWER_DIR)/activity.vcd > $(POWER_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E "^PATTERN CHECK (PASS|FAIL)" $(POWER_DIR)/sim.log | tail -n 1; \
	[ $$status -eq 0 ] && grep -E "^PATTERN CHECK (PASS|FAIL)" $(POWER_DIR)/sim.log | tail -n 1 | grep -q PASS \
	    || { echo "SHIFT POWER FAIL: the simulator exited $$status or the patterns did not pass"; exit 1; }
	@$(POWER_SCRIPT) activity --vcd $(POWER_DIR)/activity.vcd --liberty $(POWER_SRAM_LIBS)
	@$(POWER_SCRIPT) sources --power-toml signoff/$(DESIGN).power.toml --source-size 2.2
	@$(call power_tool,power)
	@$(POWER_SCRIPT) macros
	@$(call power_tool,ir)
	@$(POWER_SCRIPT) report --limits signoff/$(DESIGN).limits.toml --signoff-report $(POWER_SIGNOFF)/report.json

# LAUNCH AND CAPTURE POWER
# The transition patterns' two pulses at the functional period, on the same
# corner, parasitics and feed points as the shift power. A sample of
# CAPTURE_POWER_SAMPLE patterns is drawn at CAPTURE_POWER_SEED; 0 runs them all.
CAPTURE_POWER_LAYOUT ?= $(BUILD)
CAPTURE_POWER_DB ?= $(CAPTURE_POWER_LAYOUT)/final.odb
CAPTURE_POWER_NETLIST ?= $(CAPTURE_POWER_LAYOUT)/final.v
CAPTURE_POWER_PATTERNS ?= $(CAPTURE_POWER_LAYOUT)/atpg_transition/patterns.json
CAPTURE_POWER_SIGNOFF ?= build/signoff/full
CAPTURE_POWER_SPEF ?= $(CAPTURE_POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CAPTURE_POWER_DIR ?= $(BUILD)/capture_power
CAPTURE_POWER_SAMPLE ?= 0
CAPTURE_POWER_SEED ?= 1
CAPTURE_POWER_THREADS ?= 4
CAPTURE_POWER_TIMEOUT ?= 1800
# A list of CPUs, where given, holds the simulator and the layout tool to them
CAPTURE_POWER_CPUS ?=
capture_cpus = $(if $(CAPTURE_POWER_CPUS),taskset -c $(CAPTURE_POWER_CPUS))
CAPTURE_POWER_SCRIPT = python3 scripts/capture_power.py --work $(CAPTURE_POWER_DIR) --checker $(POWER_CHECKER)
# $(call capture_tool,STEP,LOG): CLOCK, PERIOD and CASES come from the shell
capture_tool = POWER_LIBS="$(POWER_STDCELL_LIB) $(POWER_SRAM_LIBS)" POWER_DB=$(CAPTURE_POWER_DB) \
  POWER_SPEF=$(CAPTURE_POWER_SPEF) POWER_DIR=$(abspath $(CAPTURE_POWER_DIR)) SUPPLY_VOLTS=1.2 POWER_STEP=$(1) \
  POWER_CLOCKS="$$clock $$period" POWER_CASES="$$cases" \
  $(capture_cpus) $(POWER_TOOL) -threads $(CAPTURE_POWER_THREADS) -exit flow/shift_power.tcl \
  > $(CAPTURE_POWER_DIR)/$(2).log 2>&1 \
  || { tail -n 20 $(CAPTURE_POWER_DIR)/$(2).log; echo "CAPTURE POWER FAIL: the layout tool failed on $(2)"; exit 1; }

.PHONY: capture-power capture-power-selftest

capture-power:
	@for file in $(CAPTURE_POWER_DB) $(CAPTURE_POWER_NETLIST) $(CAPTURE_POWER_PATTERNS) $(CAPTURE_POWER_SPEF) \
	    $(CAPTURE_POWER_SIGNOFF)/report.json; do \
	    test -f $$file || { echo "CAPTURE POWER FAIL: no $$file"; exit 1; }; done
	@rm -rf $(CAPTURE_POWER_DIR); mkdir -p $(CAPTURE_POWER_DIR)
	@$(CAPTURE_POWER_SCRIPT) bench --netlist $(CAPTURE_POWER_NETLIST) --patterns $(CAPTURE_POWER_PATTERNS) \
	    --sample $(CAPTURE_POWER_SAMPLE) --seed $(CAPTURE_POWER_SEED) --shards $(CAPTURE_POWER_THREADS)
	@printf "%s\n" $(GATE_SOURCES) > $(CAPTURE_POWER_DIR)/design.f
	@status=0; start=$$(date +%s); runs=""; \
	for shard in $$(cat $(CAPTURE_POWER_DIR)/shards.txt); do \
	    timeout $(CAPTURE_POWER_TIMEOUT) $(capture_cpus) $(POPPY) sim -f $(CAPTURE_POWER_DIR)/design.f -f $$shard/files.f \
	        --top capture_power_tb --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify \
	        $$(cat $$shard/plusargs) +dump=$$shard/activity.vcd > $$shard/sim.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	echo "simulation: $$(wc -l < $(CAPTURE_POWER_DIR)/shards.txt) runs of one thread, $$(( $$(date +%s) - start )) s"; \
	for shard in $$(cat $(CAPTURE_POWER_DIR)/shards.txt); do \
	    verdict=$$(grep -E "^PATTERN CHECK (PASS|FAIL)" $$shard/sim.log | tail -n 1); echo "$${shard##*/}: $$verdict"; \
	    echo "$$verdict" | grep -q PASS || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "CAPTURE POWER FAIL: a simulator run failed or its patterns did not pass"; exit 1; }
	@$(CAPTURE_POWER_SCRIPT) activity --vcd $$(sed 's|$$|/activity.vcd|' $(CAPTURE_POWER_DIR)/shards.txt) \
	    --spef $(CAPTURE_POWER_SPEF) --liberty $(POWER_STDCELL_LIB) $(POWER_SRAM_LIBS) --jobs $(CAPTURE_POWER_THREADS)
	@$(CAPTURE_POWER_SCRIPT) sources --power-toml signoff/$(DESIGN).power.toml --source-size 2.2
	@test -s $(CAPTURE_POWER_DIR)/runs.txt || { echo "CAPTURE POWER FAIL: no cases for the layout tool"; exit 1; }
	@while read clock period cases; do \
	    start=$$(date +%s); $(call capture_tool,cases,power_$$clock); \
	    echo "layout tool: $$clock, $$(echo $$cases | wc -w) cases, $$(( $$(date +%s) - start )) s"; \
	done < $(CAPTURE_POWER_DIR)/runs.txt
	@$(CAPTURE_POWER_SCRIPT) macros
	@read clock period cases < $(CAPTURE_POWER_DIR)/ir_case && $(call capture_tool,case_ir,ir)
	@$(CAPTURE_POWER_SCRIPT) report --limits signoff/$(DESIGN).limits.toml \
	    --signoff-report $(CAPTURE_POWER_SIGNOFF)/report.json

# A limit of 1 mW must be refused, and so must the first run's dump cut short
# inside its third window.
capture-power-selftest:
	@for file in shard0/activity.vcd windows.json activity.json ir_case ir.log summary.txt; do \
	    test -f $(CAPTURE_POWER_DIR)/$$file || { echo "CAPTURE POWER SELFTEST FAIL: no $$file, run capture-power first"; \
	    exit 1; }; done
	@if $(CAPTURE_POWER_SCRIPT) report --limits signoff/$(DESIGN).limits.toml --limit-mw 1 \
	    --signoff-report $(CAPTURE_POWER_SIGNOFF)/report.json --summary selftest_limit.txt \
	    > $(CAPTURE_POWER_DIR)/selftest_limit.log 2>&1; then \
	    echo "CAPTURE POWER SELFTEST FAIL: a limit of 1 mW was not refused"; exit 1; fi; \
	grep "^CAPTURE POWER FAIL: worst pattern .* limit 1.0 mW" $(CAPTURE_POWER_DIR)/selftest_limit.log \
	    || { tail -n 5 $(CAPTURE_POWER_DIR)/selftest_limit.log; \
	    echo "CAPTURE POWER SELFTEST FAIL: refused, but not for the limit"; exit 1; }
	@rm -rf $(CAPTURE_POWER_DIR)/selftest; mkdir -p $(CAPTURE_POWER_DIR)/selftest
	@cp $(CAPTURE_POWER_DIR)/windows.json $(CAPTURE_POWER_DIR)/selftest/
	@cut=$$(grep -b -m 4 '^\$$dumpoff' $(CAPTURE_POWER_DIR)/shard0/activity.vcd | tail -n 1 | cut -d: -f1); \
	test -n "$$cut" || { echo "CAPTURE POWER SELFTEST FAIL: the dump has fewer than three windows"; exit 1; }; \
	head -c $$((cut - 1000)) $(CAPTURE_POWER_DIR)/shard0/activity.vcd > $(CAPTURE_POWER_DIR)/selftest/activity.vcd
	@if python3 scripts/capture_power.py activity --work $(CAPTURE_POWER_DIR)/selftest --checker $(POWER_CHECKER) \
	    --only-shard 0 --vcd $(CAPTURE_POWER_DIR)/selftest/activity.vcd --spef $(CAPTURE_POWER_SPEF) \
	    --liberty $(POWER_STDCELL_LIB) $(POWER_SRAM_LIBS) > $(CAPTURE_POWER_DIR)/selftest/activity.log 2>&1; then \
	    echo "CAPTURE POWER SELFTEST FAIL: a dump cut short was not refused"; exit 1; fi; \
	grep "^CAPTURE POWER FAIL: the dump ends" $(CAPTURE_POWER_DIR)/selftest/activity.log \
	    || { tail -n 5 $(CAPTURE_POWER_DIR)/selftest/activity.log; \
	    echo "CAPTURE POWER SELFTEST FAIL: refused, but not for the dump"; exit 1; }
	@echo "CAPTURE POWER SELFTEST PASS"
