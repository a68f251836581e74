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
  "+test=limits +seed=1"

# SOURCES
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES = $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_ROOT)/rtl/files.f))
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

$(BENCH_BINARY): $(RTL_FILES) $(TB_FILES) $(SIM_ROOT)/rtl/files.f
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

$(POPPY_DIR)/files.f: $(SIM_ROOT)/rtl/files.f $(TB_FILES)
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
