# TIMED PATTERN SAMPLE
# A sample of the at-speed patterns runs on the routed netlist with the slow corner's
# delays from the sign-off parasitics, in the simulator with the kit's cell models and
# their timing checks. The SRAM models are read without FUNCTIONAL, so their own
# timing blocks take the delay file too.
STA_TOOL ?= sta
SDF_DIR ?= $(SIM_DIR)/sdf
SDF_NETLIST ?= $(SIM_ROOT)/build/osier_apg/final.v
SDF_SPEF ?= $(SIM_ROOT)/build/signoff/full/parasitics/slow_1p08V_125C.spef
SDF_SDC ?= $(SIM_ROOT)/constraints/osier_apg_atspeed.sdc
SDF_FILE ?= $(SDF_DIR)/osier_apg_slow.sdf
SDF_PATTERNS ?= $(SIM_ROOT)/build/osier_apg/atpg_transition/patterns.json
SDF_COUNT ?= 12
SDF_SEED ?= 1
SDF_SELECT ?=
SDF_EARLY_GAP ?= 2.0
SDF_TIMEOUT ?= 1800
SDF_SOURCES = $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS)) $(SDF_NETLIST) $(SIM_ROOT)/tb/sdf_sample_tb.sv

$(SDF_FILE): $(SDF_NETLIST) $(SDF_SPEF) $(SDF_SDC) $(SIM_ROOT)/scripts/write_sdf.tcl
	@mkdir -p $(dir $@)
	cd $(SIM_ROOT) && SDF_NETLIST=$(SDF_NETLIST) SDF_SPEF=$(SDF_SPEF) SDF_SDC=$(SDF_SDC) SDF_FILE=$@.new \
	  $(STA_TOOL) -no_init -no_splash -exit scripts/write_sdf.tcl > $(dir $@)write_sdf.log 2>&1 \
	  || { tail -n 20 $(dir $@)write_sdf.log; rm -f $@.new; exit 1; }
	@grep -E '^(parasitics|worst slack)' $(dir $@)write_sdf.log
	@mv $@.new $@

# The simulator's summary of the annotation and its timing check report are turned
# into plain tables for the script, which judges them.
define sdf_tables
sed -n 's/^\[sdf\] .*cells \([0-9]*\)\/\([0-9]*\) matched.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved).*TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied).*parse errors \([0-9]*\).*/cells_matched \1\ncells \2\niopaths \3\niopaths_applied \4\ninterconnects \5\ninterconnects_applied \6\nunresolved \7\nchecks \8\nchecks_applied \9/p' \
  $(1)/sim.log > $(1)/annotation.txt; \
sed -n 's/^\[sdf\] .*parse errors \([0-9]*\).*/parse_errors \1/p' $(1)/sim.log >> $(1)/annotation.txt; \
sed -n 's/^\[sdf\] .*coverage: \([0-9]*\) of \([0-9]*\) annotatable instances fully annotated (\([0-9]*\) partial, \([0-9]*\) not.*/instances_full \1\ninstances \2\ninstances_partial \3\ninstances_bare \4/p' \
  $(1)/sim.log >> $(1)/annotation.txt; \
if [ -f $(1)/violations.txt ]; then \
  awk -F'\t' 'NR > 1 { sub(/^sdf_sample_tb\.dut\./, "", $$2); sub(/^\$$/, "", $$4); \
    printf "%.3f\t%s\t%s\t%s\t%.3f\t%.3f\n", $$5 / 1000, $$2, $$3, $$4, $$7 / 1000, $$8 / 1000 }' \
    $(1)/violations.txt > $(1)/violations.tsv; fi
endef

# $(call sdf_case,NAME,PREPARE OPTIONS,EXPECT): one simulation of the sample in SDF_DIR/NAME
define sdf_case
set -e; work=$(SDF_DIR)/$(1); rm -rf $$work; mkdir -p $$work; cd $(SIM_ROOT); \
python3 scripts/sdf_sample.py prepare --patterns $(SDF_PATTERNS) --netlist $(SDF_NETLIST) --sdf $(SDF_FILE) \
  --work $$work --count $(SDF_COUNT) --seed $(SDF_SEED) $(if $(SDF_SELECT),--select $(SDF_SELECT)) $(2); \
printf "%s\n" $(SDF_SOURCES) $$work/sdf_sample_probe.sv > $$work/files.f; \
start=$$(date +%s); status=0; \
timeout $(SDF_TIMEOUT) $(POPPY) sim -f $$work/files.f --top sdf_sample_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) -sdf max:sdf_sample_tb.dut=$(SDF_FILE) -sdf_port_wires -tchk_report $$work/violations.txt \
  $$(cat $$work/plusargs.txt) > $$work/sim.log 2>&1 || status=$$?; \
echo $$status > $$work/sim.exit; \
echo "simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
$(call sdf_tables,$$work); \
python3 scripts/sdf_sample.py judge --work $$work --expect $(3)
endef

.PHONY: sdf sdf-sample sdf-sample-selftest

sdf: $(SDF_FILE)

sdf-sample: $(SDF_FILE)
	@$(call sdf_case,sample,,pass)

# One expected bit inverted must fail on that bit alone, and clk_pg's capture pulse
# SDF_EARLY_GAP ns after the launch must fail on real paths.
sdf-sample-selftest: $(SDF_FILE)
	@status=0; \
	( $(call sdf_case,inverted,--invert-bit,bit) ) || status=1; \
	( $(call sdf_case,early,--gap-pg $(SDF_EARLY_GAP),early) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "SDF SAMPLE SELFTEST PASS"; else echo "SDF SAMPLE SELFTEST FAIL"; fi; \
	exit $$status
