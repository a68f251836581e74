# GLITCH NOISE
# The peak glitch of every quiet net at the fast corner, from the coupling in
# GLITCH_SPEF and the aggressors' slews from the timer. GLITCH_SPEF may name
# sign-off's fast extraction until the coupled extraction exists.
GLITCH_DIR ?= $(BUILD)/glitch
GLITCH_SPEF ?= $(BUILD)/crosstalk/fast.spef
GLITCH_DB ?= $(BUILD)/final.odb
GLITCH_NETLIST ?= $(BUILD)/final.v
GLITCH_SDC ?= constraints/$(DESIGN)_func.sdc
GLITCH_WAIVERS ?=
GLITCH_THREADS ?= 2
GLITCH_NAME = $(basename $(notdir $(GLITCH_SPEF)))
GLITCH_SLEWS = $(GLITCH_DIR)/slews_$(GLITCH_NAME).tsv
GLITCH_REPORT = $(GLITCH_DIR)/glitch_$(GLITCH_NAME).rpt
GLITCH_SCRIPT = python3 scripts/glitch_noise.py --liberty $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS) --sdc $(GLITCH_SDC) \
    --spef $(GLITCH_SPEF) --netlist $(GLITCH_NETLIST) --slews $(GLITCH_SLEWS)

.PHONY: glitch glitch-slews glitch-selftest glitch-ci

# The timer reads the mode's constraints without their case analysis, because a
# net held constant in one mode switches in another and must have a slew.
glitch-slews: $(if $(filter $(XT_DIR)/fast.spef,$(GLITCH_SPEF)),crosstalk-extract)
	@test -f $(GLITCH_SPEF) || { echo "GLITCH FAIL: no $(GLITCH_SPEF)"; exit 1; }
	@test -f $(GLITCH_DB) || { echo "GLITCH FAIL: no $(GLITCH_DB)"; exit 1; }
	@mkdir -p $(GLITCH_DIR)
	@sed -e '/^ *set_case_analysis /d' $(GLITCH_SDC) > $(GLITCH_DIR)/slews.sdc
	@INPUT_DB=$(GLITCH_DB) CORNERS=fast SDC_FILE=$(GLITCH_DIR)/slews.sdc SLEW_PARASITICS=$(GLITCH_SPEF) \
	    SLEW_TABLE=$(GLITCH_SLEWS) $(LAYOUT_TOOL) -threads $(GLITCH_THREADS) \
	    -exit flow/net_slews.tcl > $(GLITCH_DIR)/net_slews.log 2>&1 \
	    || { tail -n 20 $(GLITCH_DIR)/net_slews.log; rm -f $(GLITCH_SLEWS); echo "GLITCH FAIL: the timer wrote no slews"; exit 1; }
	@grep '^net slews: ' $(GLITCH_DIR)/net_slews.log

glitch: glitch-slews
	@$(GLITCH_SCRIPT) $(if $(GLITCH_WAIVERS),--waivers $(GLITCH_WAIVERS)) \
	    --report $(GLITCH_REPORT) --table $(GLITCH_DIR)/glitch_$(GLITCH_NAME).tsv > /dev/null; \
	status=$$?; grep -E '^(FAIL|GLITCH)' $(GLITCH_REPORT) 2>/dev/null | tail -n 12; \
	test -s $(GLITCH_REPORT) || echo "GLITCH FAIL: no report"; \
	echo "report: $(GLITCH_REPORT)"; exit $$status

# The net under its bar with the largest single coupling gets that coupling ten
# times over and must fail by name, and a 2% bar must fail more nets than the
# layout as it stands. The layout's own verdict is shown beside them.
glitch-selftest: glitch-slews
	@$(GLITCH_SCRIPT) --report $(GLITCH_DIR)/selftest_as_is.rpt --table $(GLITCH_DIR)/selftest_as_is.tsv > /dev/null; \
	as_is=$$?; failing=$$(grep -c '^FAIL: ' $(GLITCH_DIR)/selftest_as_is.rpt); \
	grep '^GLITCH ' $(GLITCH_DIR)/selftest_as_is.rpt || { echo "glitch-selftest: no verdict on the layout as it stands"; exit 1; }; \
	pick=$$(awk -F'\t' 'NR > 1 && $$5 == "" && $$13 != "" { print $$14 "\t" $$1 "\t" $$13 }' \
	    $(GLITCH_DIR)/selftest_as_is.tsv | sort -g -r | head -n 1); \
	victim=$$(echo "$$pick" | cut -f2); aggressor=$$(echo "$$pick" | cut -f3); \
	test -n "$$victim" || { echo "glitch-selftest: no net under its bar to inflate"; exit 1; }; \
	if $(GLITCH_SCRIPT) --inflate "$$victim" "$$aggressor" 10 --report $(GLITCH_DIR)/selftest_inflated.rpt > /dev/null; then \
	    echo "glitch-selftest: coupling of $$victim to $$aggressor ten times over was not refused"; exit 1; fi; \
	grep -F "FAIL: $$victim peak" $(GLITCH_DIR)/selftest_inflated.rpt \
	    || { echo "glitch-selftest: refused, but $$victim is not named"; exit 1; }; \
	if $(GLITCH_SCRIPT) --bar-sensitive 0.02 --bar-other 0.02 --report $(GLITCH_DIR)/selftest_tight.rpt > /dev/null; then \
	    echo "glitch-selftest: a 2% bar was not refused"; exit 1; fi; \
	tight=$$(grep -c '^FAIL: ' $(GLITCH_DIR)/selftest_tight.rpt); \
	test $$tight -gt $$failing || { echo "glitch-selftest: a 2% bar failed $$tight nets, not more than $$failing"; exit 1; }; \
	echo "glitch-selftest: $$victim with its coupling to $$aggressor ten times over was refused by name"; \
	echo "glitch-selftest: a 2% bar was refused at $$tight nets against $$failing as the layout stands (exit $$as_is)"

# The script's own cases on the hand-written design, with the kit's Liberty in place.
glitch-ci:
	@python3 scripts/glitch_noise.py --selftest tests/cases/glitch --liberty $(STDCELL_FAST_LIB)
