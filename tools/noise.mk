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

# Switching windows and required times, as WINDOWS:REQUIRED:SCALE, one for each
# bound timing session of the crosstalk analysis. An aggressor that can reach a
# capture of its victim in any of them still counts. Empty leaves them out.
# The glitch's width comes from the fast corner's drivers and wires. The kit's
# transitions and holding slopes are up to 2.58 and 2.52 times the fast ones at
# the slow corner, and the slow wires 1.27 times heavier, so the slow sessions
# take the width 3.5 times over. Both requirements keep a guard band of about
# one gate's delay (0.1 ns at fast, 0.25 ns at slow) for a receiving gate's
# slower answer to a partial swing.
GLITCH_WIDTH_SCALE_fast := 1
GLITCH_WIDTH_SCALE_slow := 3.5
GLITCH_GUARD_fast := 0.1
GLITCH_GUARD_slow := 0.25
GLITCH_WINDOWS ?= $(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),\
    $(XT_DIR)/bound/$(mode)_$(corner)/windows.tsv:$(XT_DIR)/bound/$(mode)_$(corner)/required.tsv:$(GLITCH_WIDTH_SCALE_$(corner)):$(GLITCH_GUARD_$(corner))))
GLITCH_WINDOW_ARGS = $(foreach pair,$(GLITCH_WINDOWS),--windows $(subst :, ,$(pair)))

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
	@$(GLITCH_SCRIPT) $(if $(GLITCH_WAIVERS),--waivers $(GLITCH_WAIVERS)) $(GLITCH_WINDOW_ARGS) \
	    $(if $(GLITCH_WINDOWS),--dropped $(GLITCH_DIR)/dropped_$(GLITCH_NAME).tsv) \
	    --report $(GLITCH_REPORT) --table $(GLITCH_DIR)/glitch_$(GLITCH_NAME).tsv > /dev/null; \
	status=$$?; grep -E '^(FAIL|GLITCH)' $(GLITCH_REPORT) 2>/dev/null | tail -n 12; \
	test -s $(GLITCH_REPORT) || echo "GLITCH FAIL: no report"; \
	echo "report: $(GLITCH_REPORT)"; exit $$status

# The net under its bar with the largest single coupling gets that coupling ten
# times over and must fail by name, and a 2% bar must fail more nets than the
# layout as it stands. The layout's own verdict is shown beside them. With the
# switching windows, a net that they clear and whose worst dropped aggressor
# would lift it over its bar again gets that aggressor's window moved later, in
# the session where it has the least setup margin, until its glitch ends 5 ps
# past the victim's setup requirement, and must then fail by name.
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
	@test -n "$(GLITCH_WINDOWS)" || { echo "glitch-selftest: GLITCH_WINDOWS is empty, so the switching windows went untested"; exit 1; }
	@$(GLITCH_SCRIPT) $(GLITCH_WINDOW_ARGS) --dropped $(GLITCH_DIR)/selftest_dropped.tsv \
	    --report $(GLITCH_DIR)/selftest_windows.rpt > /dev/null; \
	grep '^GLITCH ' $(GLITCH_DIR)/selftest_windows.rpt || { echo "glitch-selftest: no verdict with the switching windows"; exit 1; }; \
	grep -q '^harmless by switching windows ' $(GLITCH_DIR)/selftest_windows.rpt \
	    || { echo "glitch-selftest: the switching windows were not read"; exit 1; }; \
	pick=$$(awk -F'\t' 'NR > 1 && $$5 == 1 && $$7 > $$2 { print $$16 "\t" NR }' $(GLITCH_DIR)/selftest_dropped.tsv \
	    | sort -g | head -n 1 | cut -f2); \
	test -n "$$pick" || { echo "glitch-selftest: no net that the windows clear and one aggressor would lift again"; exit 1; }; \
	row=$$(sed -n "$${pick}p" $(GLITCH_DIR)/selftest_dropped.tsv); \
	victim=$$(echo "$$row" | cut -f1); aggressor=$$(echo "$$row" | cut -f4); session=$$(echo "$$row" | cut -f9); \
	windows=$$(echo "$$row" | cut -f10); shift=$$(echo "$$row" | awk -F'\t' '{ printf "%.4f", $$16 + 0.005 }'); \
	moved=$(GLITCH_DIR)/selftest_moved_$$session/windows.tsv; rm -rf $(GLITCH_DIR)/selftest_moved_*; mkdir -p $$(dirname $$moved); \
	awk -F'\t' -v OFS='\t' -v net="$$aggressor" -v shift=$$shift '$$1 == "net" && $$2 == net \
	    { $$4 = sprintf("%.4f", $$4 + shift); $$5 = sprintf("%.4f", $$5 + shift) } { print }' $$windows > $$moved; \
	arguments=""; for pair in $(GLITCH_WINDOWS); do \
	    table=$${pair%%:*}; if [ "$$table" = "$$windows" ]; then table=$$moved; fi; \
	    arguments="$$arguments --windows $$table $$(echo $${pair#*:} | tr : ' ')"; done; \
	if $(GLITCH_SCRIPT) $$arguments --report $(GLITCH_DIR)/selftest_moved.rpt > /dev/null; then \
	    echo "glitch-selftest: $$aggressor's window moved past the setup requirement of $$victim was not refused"; exit 1; fi; \
	grep -F "FAIL: $$victim peak" $(GLITCH_DIR)/selftest_moved.rpt \
	    || { echo "glitch-selftest: refused, but $$victim is not named"; exit 1; }; \
	echo "glitch-selftest: $$victim, harmless by its switching windows, was refused by name once $$aggressor's window" \
	    "in $$session was moved $$shift ns later, to end its glitch 5 ps past the setup requirement"

# The script's own cases on the hand-written design, with the kit's Liberty in place.
glitch-ci:
	@python3 scripts/glitch_noise.py --selftest tests/cases/glitch --liberty $(STDCELL_FAST_LIB)
