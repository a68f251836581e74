# SETTINGS
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_DIR := $(SIM_ROOT)/build/sim
PDK_ROOT ?= /opt/pdk
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 7.5
SIM_THREADS ?= 4

# Each entry is one run of the bench, as sign-off runs it with +period_ns appended.
BENCH_RUNS := \
  "+test=workload" \
  "+test=stop_restart +seed=1" \
  "+test=stop_restart +seed=2" \
  "+test=link +seed=1" \
  "+test=link +seed=2" \
  "+test=ring +seed=1" \
  "+test=resets +seed=1" \
  "+test=resets +seed=2" \
  "+test=limits +seed=1" \
  "+test=halt_cause +seed=1" \
  "+test=mbist +seed=1" \
  "+test=mbist_rules +seed=1"

# SOURCES
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES = $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_ROOT)/$(RTL_FILE_LIST) 2>/dev/null))
TB_FILES := $(addprefix $(SIM_ROOT)/tb/, \
  apg_tb_pkg.sv \
  apg_tb_if.sv \
  apg_tb_formatter.sv \
  apg_tb_ring_host.sv \
  apg_tb_refresh_check.sv \
  apg_tb_scoreboard.sv \
  apg_tb_bench.sv \
  osier_apg_tb.sv)
SRAM_MODELS := \
  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CELL_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v

# A run passes when the last verdict line it prints is BENCH PASS.
verdict = grep -E "^BENCH (PASS|FAIL)" $(1) | tail -1 | grep -q "BENCH PASS"

# VERILATOR
VERILATOR ?= verilator
VERILATOR_DIR := $(SIM_DIR)/verilator
BENCH_BINARY := $(VERILATOR_DIR)/osier_apg_tb
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module osier_apg_tb \
  --Mdir $(VERILATOR_DIR) -o osier_apg_tb -j $(SIM_THREADS)

$(BENCH_BINARY): $(RTL_FILES) $(TB_FILES) $(SIM_ROOT)/$(RTL_FILE_LIST)
	mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
	  $(RTL_FILES) $(TB_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -40 $(VERILATOR_DIR)/build.log; false)

.PHONY: sim-verilator sim-poppy bench bench-poppy cases

sim-verilator: $(BENCH_BINARY)
	cd $(SIM_ROOT) && $(BENCH_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	  | tee $(SIM_DIR)/verilator_$(TEST)_$(SEED).log
	@$(call verdict,$(SIM_DIR)/verilator_$(TEST)_$(SEED).log)

bench: $(BENCH_BINARY)
	@cd $(SIM_ROOT) && status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/bench_$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call verdict,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  awk -v n="$$name" -v v="$$verdict" -v a="$$start" -v b="$$end" \
	    'BEGIN { printf "%-30s %s %6.2f s\n", n, v, b - a }'; \
	done; exit $$status

# POPPY
POPPY ?= poppy
POPPY_DIR := $(SIM_DIR)/poppy
POPPY_FLAGS = -f $(POPPY_DIR)/files.f --top osier_apg_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/files.f: $(SIM_ROOT)/$(RTL_FILE_LIST) $(TB_FILES)
	mkdir -p $(POPPY_DIR)
	printf "%s\n" -DFUNCTIONAL $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) \
	  $(RTL_FILES) $(TB_FILES) > $@

sim-poppy: $(POPPY_DIR)/files.f
	cd $(SIM_ROOT) && $(POPPY) sim $(POPPY_FLAGS) --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(POPPY_DIR)/$(TEST)_$(SEED).log
	@$(call verdict,$(POPPY_DIR)/$(TEST)_$(SEED).log)

bench-poppy: $(POPPY_DIR)/files.f
	@cd $(SIM_ROOT) && status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  log=$(POPPY_DIR)/bench_$$name.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim $(POPPY_FLAGS) --seed 1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call verdict,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  awk -v n="$$name" -v v="$$verdict" -v a="$$start" -v b="$$end" \
	    'BEGIN { printf "%-30s %s %6.2f s\n", n, v, b - a }'; \
	done; exit $$status

cases:
	cd $(SIM_ROOT) && python3 tests/cases/gen_cases.py

# SCAN AND X CHECKS
# Netlists run from an unknown start with the kit's cell models and path delays off.
# A run passes only when the simulator exits 0 and the last verdict
# line is a PASS, so a crash, a missing file or a timeout fails.
NETLIST ?= $(SIM_ROOT)/build/osier_apg/3_3_detail_place.v
SCAN_REPORT ?= $(SIM_ROOT)/build/osier_apg/reports/scan_chains.rpt
CHECK_TIMEOUT ?= 900
SCAN_DIR := $(SIM_DIR)/scan
XCHECK_DIR := $(SIM_DIR)/xcheck
GATE_SOURCES = -DFUNCTIONAL $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS))
CHECK_FLAGS = --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SEED)

# $(call check_run,NAME,TOP,DIR,SOURCES,OPTIONS,VERDICT): writes DIR/NAME.f and DIR/NAME.log
define check_run
mkdir -p $(3) && printf "%s\n" $(4) > $(3)/$(1).f && start=$$(date +%s.%N) && \
status=0; cd $(SIM_ROOT) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(3)/$(1).f --top $(2) \
  $(CHECK_FLAGS) $(5) > $(3)/$(1).log 2>&1 || status=$$?; \
end=$$(date +%s.%N); \
grep -v "warning:" $(3)/$(1).log | head -60; \
awk -v a="$$start" -v b="$$end" -v s="$$status" \
  'BEGIN { printf "simulator exit %d after %.1f s\n", s, b - a }'; \
[ $$status -eq 0 ] && grep -E "^$(6) (PASS|FAIL)" $(3)/$(1).log | tail -1 | grep -q "$(6) PASS"
endef

# A broken chain must end as a FAIL verdict of the bench, not as a crash.
define expect_fail
grep -E "^$(2) (PASS|FAIL)" $(1) | tail -1 | grep -q "$(2) FAIL"
endef

scan_lengths = $$(awk 'NR > 1 && NF == 5 { printf "+chain_length%d=%d ", $$1, $$3 }' $(SCAN_REPORT))

.PHONY: scan-flush scan-flush-selftest xcheck-rtl xcheck-netlist xcheck-selftest

scan-flush:
	@test -f $(NETLIST) || { echo "SCAN FLUSH FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "SCAN FLUSH FAIL: no chain report $(SCAN_REPORT)"; exit 1; }
	@echo "scan flush on $(NETLIST)"
	@$(call check_run,flush,scan_flush_tb,$(SCAN_DIR),$(GATE_SOURCES) $(NETLIST) $(SIM_ROOT)/tb/scan_flush_tb.sv,-nospecify $(scan_lengths),SCAN FLUSH)

# Each copy of the netlist has one chain tied low, crossed into another or cut short.
SCAN_FAULTS := tie:--chain=2 cross:--chain=3:--other=4 short:--chain=5

scan-flush-selftest:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "no chain report $(SCAN_REPORT)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@status=0; for fault in $(SCAN_FAULTS); do \
	  mode=$${fault%%:*}; options=$$(echo $${fault#*:} | tr ':' ' '); \
	  broken=$(SCAN_DIR)/broken_$$mode.v; \
	  python3 $(SIM_ROOT)/scripts/break_scan_chain.py $(NETLIST) $(SCAN_REPORT) $$broken \
	    --mode $$mode $$options || { status=1; continue; }; \
	  ( $(call check_run,broken_$$mode,scan_flush_tb,$(SCAN_DIR),$(GATE_SOURCES) $$broken $(SIM_ROOT)/tb/scan_flush_tb.sv,-nospecify $(scan_lengths),SCAN FLUSH) ) > /dev/null; \
	  if $(call expect_fail,$(SCAN_DIR)/broken_$$mode.log,SCAN FLUSH); then \
	    echo "$$mode: flush fails as it must: $$(grep -m1 '^ERROR' $(SCAN_DIR)/broken_$$mode.log)"; \
	  else \
	    echo "$$mode: flush did not fail (see $(SCAN_DIR)/broken_$$mode.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "SCAN FLUSH SELFTEST PASS"; else echo "SCAN FLUSH SELFTEST FAIL"; fi; \
	exit $$status

xcheck-rtl:
	@$(call check_run,rtl,xcheck_tb,$(XCHECK_DIR),-DFUNCTIONAL $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(SIM_ROOT)/tb/xcheck_tb.sv,,XCHECK)

xcheck-netlist:
	@test -f $(NETLIST) || { echo "XCHECK FAIL: no netlist $(NETLIST)"; exit 1; }
	@echo "x-check on $(NETLIST)"
	@$(call check_run,netlist,xcheck_tb,$(XCHECK_DIR),$(GATE_SOURCES) $(NETLIST) $(SIM_ROOT)/tb/xcheck_tb.sv,-nospecify,XCHECK)

# Removing only fmt_valid's reset is not enough, because it reloads from port_full at
# the first edge. The copy takes the reset off both port registers.
xcheck-selftest:
	@mkdir -p $(XCHECK_DIR)
	@sed "/port_full <= 1'b0;/d; /fmt_valid <= 1'b0;/d" $(SIM_ROOT)/rtl/apg_link.sv > $(XCHECK_DIR)/apg_link.sv
	@test $$(diff $(SIM_ROOT)/rtl/apg_link.sv $(XCHECK_DIR)/apg_link.sv | grep -c '^<') -eq 2 \
	  || { echo "XCHECK SELFTEST FAIL: the port register resets were not found"; exit 1; }
	@( $(call check_run,selftest,xcheck_tb,$(XCHECK_DIR),-DFUNCTIONAL $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(patsubst %/rtl/apg_link.sv,$(XCHECK_DIR)/apg_link.sv,$(RTL_FILES)) $(SIM_ROOT)/tb/xcheck_tb.sv,,XCHECK) ) > /dev/null; \
	if $(call expect_fail,$(XCHECK_DIR)/selftest.log,XCHECK); then \
	  echo "x-check fails as it must: $$(grep -m1 '^ERROR' $(XCHECK_DIR)/selftest.log)"; \
	  echo "XCHECK SELFTEST PASS"; \
	else \
	  echo "x-check did not fail (see $(XCHECK_DIR)/selftest.log)"; echo "XCHECK SELFTEST FAIL"; exit 1; \
	fi

# STOP-RESTART SEEDS
# Further seeds of the stop-restart test, each with the bench's two draws of halt
# points, on the RTL in Verilator and on a netlist with the kit's cell models and
# path delays off. The netlist is the routed one unless NETLIST is given on the
# command line. A netlist run passes only when the simulator exits 0 and its last
# verdict line is BENCH PASS.
STOP_SEEDS ?= 3 4 5 6 7 8 9 10
STOP_DIR := $(SIM_DIR)/stop_restart
STOP_NETLIST ?= $(SIM_ROOT)/build/osier_apg/final.v
stop_netlist = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(STOP_NETLIST))

# $(call stop_line,NAME,START,END): one row of the table, and the first error of a failing run
define stop_line
awk -v n="$(1)" -v v="$$verdict" -v a="$(2)" -v b="$(3)" \
  'BEGIN { printf "%-34s %s %7.2f s\n", n, v, b - a }'; \
[ $$verdict = PASS ] || grep -m1 "^ERROR" $$log || true
endef

.PHONY: stop-restart-seeds stop-restart-seeds-rtl stop-restart-seeds-netlist

stop-restart-seeds:
	@status=0; $(MAKE) --no-print-directory stop-restart-seeds-rtl || status=1; \
	$(MAKE) --no-print-directory stop-restart-seeds-netlist || status=1; exit $$status

stop-restart-seeds-rtl: $(BENCH_BINARY)
	@mkdir -p $(STOP_DIR); cd $(SIM_ROOT) && status=0; \
	for seed in $(STOP_SEEDS); do \
	  log=$(STOP_DIR)/rtl_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=stop_restart +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call verdict,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  $(call stop_line,rtl stop_restart seed $$seed,$$start,$$end); \
	done; exit $$status

stop-restart-seeds-netlist:
	@test -f $(stop_netlist) || { echo "STOP-RESTART SEEDS FAIL: no netlist $(stop_netlist)"; exit 1; }
	@echo "stop-restart seeds on $(stop_netlist)"
	@mkdir -p $(STOP_DIR); printf "%s\n" $(GATE_SOURCES) $(stop_netlist) $(TB_FILES) > $(STOP_DIR)/netlist.f; \
	cd $(SIM_ROOT) && status=0; \
	for seed in $(STOP_SEEDS); do \
	  log=$(STOP_DIR)/netlist_$$seed.log; \
	  start=$$(date +%s.%N); code=0; \
	  timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(STOP_DIR)/netlist.f --top osier_apg_tb --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --seed $$seed -nospecify +test=stop_restart +seed=$$seed \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1 || code=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$code -eq 0 ] && $(call verdict,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  $(call stop_line,netlist stop_restart seed $$seed,$$start,$$end); \
	done; exit $$status

# MEMORY BIST FAULTS
# Every fault case runs on one build of the design with the project's own SRAM
# models. The script writes the file list, the rows of plusargs and the compare
# force, and runs MBIST_BATCH with SOURCES, ROWS and RESULTS set. The batch leaves
# each row's output in RESULTS/N.log and its exit status, or how it ended, in
# RESULTS/N.exit.
MBIST_DIR := $(SIM_DIR)/mbist
MBIST_NETLIST ?= $(SIM_ROOT)/build/osier_apg/final.v
MBIST_JOBS ?= 4
MBIST_CASE_TIMEOUT ?= 600

define MBIST_BATCH
rm -rf "$$RESULTS/batch"
status=0
$(POPPY) batch --plain -f "$$SOURCES" --top mbist_fault_tb --timescale 1ns/1ps --threads 1 --build-threads $(MBIST_JOBS) \
  $$OPTIONS --lanes "$$ROWS" --out "$$RESULTS/batch" -j $(MBIST_JOBS) --timeout $(MBIST_CASE_TIMEOUT) || status=$$?
awk '{ n = $$1; $$1 = ""; sub(/^ V EXIT status=/, ""); sub(/^ /, ""); print > (out "/" n ".exit") }' \
  out="$$RESULTS" "$$RESULTS/batch/records.txt" || status=1
for row in "$$RESULTS"/batch/rows/*; do cp "$$row/stdout" "$$RESULTS/$${row##*/}.log" || status=1; done
exit $$status
endef

# $(call mbist_faults,FOLDER,DESIGN,SOURCES,SIMULATOR OPTIONS,SCRIPT OPTIONS)
mbist_faults = $(shell mkdir -p $(MBIST_DIR)/$(1))$(file >$(MBIST_DIR)/batch.sh,$(MBIST_BATCH))\
  printf "%s\n" $(3) > $(MBIST_DIR)/$(1)/design.f && \
  cd $(SIM_ROOT) && OPTIONS="$(4)" python3 scripts/mbist_faults.py --design $(2) \
  --sources $(MBIST_DIR)/$(1)/design.f --work $(MBIST_DIR)/$(1) --batch $(MBIST_DIR)/batch.sh $(5)

MBIST_RTL_SOURCES = $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES)
MBIST_NETLIST_SOURCES = $(addprefix -v ,$(CELL_MODELS)) $(MBIST_NETLIST)

.PHONY: mbist-faults mbist-faults-rtl mbist-faults-netlist mbist-faults-selftest

mbist-faults:
	@status=0; $(MAKE) --no-print-directory mbist-faults-rtl || status=1; \
	$(MAKE) --no-print-directory mbist-faults-netlist || status=1; exit $$status

mbist-faults-rtl:
	@$(call mbist_faults,rtl,rtl,$(MBIST_RTL_SOURCES),,)

mbist-faults-netlist:
	@test -f $(MBIST_NETLIST) || { echo "MBIST FAULTS FAIL: no netlist $(MBIST_NETLIST)"; exit 1; }
	@$(call mbist_faults,netlist,netlist,$(MBIST_NETLIST_SOURCES),-nospecify,--netlist $(MBIST_NETLIST))

# The fault-free case must pass. A case with its fault switched off in the SRAM
# model, or with its halt left out, must be reported as failing on the check that
# the change breaks, and so must a fault that only the complement collar finds
# when it is judged by the model of the expected-word collar. The script judges
# each case and gives the verdict.
mbist-faults-selftest:
	@( $(call mbist_faults,selftest,rtl,$(MBIST_RTL_SOURCES),,--selftest) ) > $(MBIST_DIR)/selftest.log 2>&1; \
	status=$$?; cat $(MBIST_DIR)/selftest.log; \
	if [ $$status -ne 0 ] || ! grep -q '^MBIST FAULTS SELFTEST PASS$$' $(MBIST_DIR)/selftest.log; then \
	  echo "MBIST FAULTS SELFTEST FAIL"; exit 1; fi

# SCAN PATTERNS
# The script writes the testbench, its vector files and a netlist copy with one
# injection point per sampled fault, and runs the rows of plusargs through
# PATTERN_BATCH with SOURCES, ROWS, RESULTS, JOBS, THREADS, LANE_TIMEOUT and
# BATCH_TIMEOUT set. The batch leaves each row's output in RESULTS/N.log and its
# exit status, or how it ended, in RESULTS/N.exit. POWER_UP, where set, starts every
# flop of the cell models at that value. FAULT_SAMPLE sets the sample
# (--detected, --untestable, --chain); an empty FAULT_SHARE runs every pattern.
# The transition patterns have their own files, sample and folder, and no chain
# test, so no chain faults.
PATTERN_DIR ?= $(SIM_DIR)/patterns
PATTERN_NETLIST ?= $(SIM_ROOT)/build/osier_apg/final.v
PATTERNS ?= $(SIM_ROOT)/build/osier_apg/atpg/patterns.json
FAULTS ?= $(SIM_ROOT)/build/osier_apg/atpg/faults.tsv
PATTERN_SEED ?= 1
PATTERN_TIMEOUT ?= 1800
SHARE ?=
FAULT_SHARE ?= $(SHARE)
PATTERN_JOBS ?= 4
FAULT_SAMPLE ?=
PATTERN_FROM ?=
PATTERN_COUNT ?=
TRANSITION_PATTERNS ?= $(SIM_ROOT)/build/osier_apg/atpg_transition/patterns.json
TRANSITION_FAULTS ?= $(SIM_ROOT)/build/osier_apg/atpg_transition/faults.tsv
TRANSITION_DIR ?= $(PATTERN_DIR)/transition
TRANSITION_SAMPLE ?=

# NETLIST keeps its older default for the other checks, so only a command-line value counts here
pattern_netlist = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(PATTERN_NETLIST))

define PATTERN_BATCH
rm -rf "$$RESULTS/batch"
status=0
timeout "$$BATCH_TIMEOUT" $(POPPY) batch --plain -f "$$SOURCES" --top pattern_check_tb --timescale 1ns/1ps \
  --threads "$$THREADS" --build-threads 4 -nospecify --lanes "$$ROWS" --out "$$RESULTS/batch" \
  -j "$$JOBS" --timeout "$$LANE_TIMEOUT" $${POWER_UP:+-initreg "$$POWER_UP"} || status=$$?
awk '{ n = $$1; $$1 = ""; sub(/^ V EXIT status=/, ""); sub(/^ /, ""); print > (out "/" n ".exit") }' \
  out="$$RESULTS" "$$RESULTS/batch/records.txt" || status=1
for row in "$$RESULTS"/batch/rows/*; do cp "$$row/stdout" "$$RESULTS/$${row##*/}.log" || status=1; done
exit $$status
endef

# $(call pattern_run,COMMAND,OPTIONS,SHARE[,FOLDER])
pattern_folder = $(or $(1),$(PATTERN_DIR))
pattern_run = $(shell mkdir -p $(call pattern_folder,$(4)))$(file >$(call pattern_folder,$(4))/batch.sh,$(PATTERN_BATCH))\
  printf "%s\n" $(GATE_SOURCES) > $(call pattern_folder,$(4))/design.f && \
  cd $(SIM_ROOT) && python3 scripts/pattern_check.py $(1) --netlist $(pattern_netlist) \
  --work $(call pattern_folder,$(4)) --batch $(call pattern_folder,$(4))/batch.sh \
  --design-list $(call pattern_folder,$(4))/design.f \
  --seed $(PATTERN_SEED) --timeout $(PATTERN_TIMEOUT) --jobs $(PATTERN_JOBS) $(if $(3),--share $(3)) $(2)

.PHONY: pattern-check pattern-check-faults pattern-check-selftest
.PHONY: pattern-check-transition pattern-check-transition-faults pattern-check-transition-selftest

pattern-check:
	@status=0; $(call pattern_run,check,--patterns $(PATTERNS) $(if $(PATTERN_FROM),--patterns-from $(PATTERN_FROM)) \
	  $(if $(PATTERN_COUNT),--count $(PATTERN_COUNT)),$(SHARE)) || status=1; \
	$(call pattern_run,faults,--patterns $(PATTERNS) --faults $(FAULTS) $(FAULT_SAMPLE),$(FAULT_SHARE)) || status=1; exit $$status

pattern-check-faults:
	@$(call pattern_run,faults,--patterns $(PATTERNS) --faults $(FAULTS) $(FAULT_SAMPLE),$(FAULT_SHARE))

pattern-check-selftest:
	@$(call pattern_run,selftest,--patterns $(PATTERNS) --faults $(FAULTS) $(FAULT_SAMPLE),$(SHARE))

transition_sample = --patterns $(TRANSITION_PATTERNS) --faults $(TRANSITION_FAULTS) --chain 0 $(TRANSITION_SAMPLE)

pattern-check-transition:
	@status=0; $(call pattern_run,check,--patterns $(TRANSITION_PATTERNS) $(if $(PATTERN_FROM),--patterns-from \
	  $(PATTERN_FROM)) $(if $(PATTERN_COUNT),--count $(PATTERN_COUNT)),$(SHARE),$(TRANSITION_DIR)) || status=1; \
	$(call pattern_run,faults,$(transition_sample),$(FAULT_SHARE),$(TRANSITION_DIR)) || status=1; exit $$status

pattern-check-transition-faults:
	@$(call pattern_run,faults,$(transition_sample),$(FAULT_SHARE),$(TRANSITION_DIR))

pattern-check-transition-selftest:
	@$(call pattern_run,selftest,$(transition_sample),$(SHARE),$(TRANSITION_DIR))
