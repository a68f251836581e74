# CROSSTALK
# The routed layout is extracted with the sign-off rules, corner scaling and via
# resistances, with coupling kept between nets. The layout tool's own extraction
# differs from sign-off's by a median of 6.3% a net (18,184 of 23,059 nets beyond
# 2%), so OpenROAD's, which sign-off runs, makes the parasitics here. Each mode and
# corner is then timed in the layout tool with sign-off's parasitics and with the
# bound (late paths see each coupling twice, early paths none), and again with
# couplings scaled by the aggressors' switching windows.
XT_DIR ?= $(BUILD)/crosstalk
XT_DEF ?= $(BUILD)/final.def
XT_DB ?= $(BUILD)/final.odb
XT_REFERENCE ?= build/signoff/full/parasitics
XT_SIGNOFF ?= build/signoff/full/timing
XT_MODES := func shift atspeed
XT_CORNERS := slow fast
XT_CORNER_NAME_slow := slow_1p08V_125C
XT_CORNER_NAME_fast := fast_1p32V_m40C
XT_LIBS_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
XT_LIBS_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)
XT_EXTRACTOR ?= openroad
XT_CHECK = python3 scripts/crosstalk.py
XT_CASE := tests/cases/crosstalk

# $(call xt_session,FOLDER,MODE,CORNER,SPEF,EXTRA ENVIRONMENT): one timing session, in the background
define xt_session
mkdir -p $(1); \
XT_LIBS="$(XT_LIBS_$(3))" XT_DB=$(XT_DB) XT_SPEF=$(4) XT_MODE=$(2) XT_CORNER_NAME=$(XT_CORNER_NAME_$(3)) \
  XT_CORNER=$(3) XT_SDC=constraints/$(DESIGN)_$(2).sdc XT_CLOCKS="clk_pg clk_ref clk_ring" XT_TABLE=$(1)/timing.tsv $(5) \
  $(LAYOUT_TOOL) -threads 1 -exit flow/crosstalk_timing.tcl > $(1)/timing.log 2>&1 &
endef

.PHONY: crosstalk-extract crosstalk crosstalk-selftest crosstalk-ci

crosstalk-extract: $(XT_DIR)/slow.spef

$(XT_DIR)/slow.spef: $(XT_DEF) flow/crosstalk_extract.tcl scripts/lateral_rules.py
	@mkdir -p $(XT_DIR); rm -f $(XT_DIR)/slow.spef $(XT_DIR)/fast.spef
	python3 scripts/lateral_rules.py --rules $(EXTRACTION_RULES) --out $(XT_DIR)/lateral.rules
	XT_DEF=$(XT_DEF) XT_FOLDER=$(XT_DIR) XT_RULES=$(XT_DIR)/lateral.rules $(XT_EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/crosstalk_extract.tcl \
	    > $(XT_DIR)/extract.log 2>&1 || { tail -n 20 $(XT_DIR)/extract.log; rm -f $(XT_DIR)/slow.spef; exit 1; }
	@grep -q '^CROSSTALK EXTRACTION DONE' $(XT_DIR)/extract.log && test -s $(XT_DIR)/fast.spef \
	    || { echo "crosstalk: the extraction did not finish"; rm -f $(XT_DIR)/slow.spef; exit 1; }

crosstalk: crosstalk-extract
	@rm -rf $(XT_DIR)/bound $(XT_DIR)/windowed
	@status=0; for corner in $(XT_CORNERS); do \
	    reference=$(XT_REFERENCE)/$$( [ $$corner = slow ] && echo $(XT_CORNER_NAME_slow) || echo $(XT_CORNER_NAME_fast) ).spef; \
	    $(XT_CHECK) coupling --spef $(XT_DIR)/$$corner.spef --reference $$reference --def $(XT_DEF) \
	        > $(XT_DIR)/coupling_$$corner.rpt || status=1; \
	    tail -n 1 $(XT_DIR)/coupling_$$corner.rpt; done; exit $$status
	@$(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),\
	    $(call xt_session,$(XT_DIR)/bound/$(mode)_$(corner),$(mode),$(corner),$(XT_DIR)/$(corner).spef,\
	        XT_WINDOWS=$(XT_DIR)/bound/$(mode)_$(corner)/windows.tsv XT_REQUIRED=$(XT_DIR)/bound/$(mode)_$(corner)/required.tsv))) wait
	@for mode in $(XT_MODES); do for corner in $(XT_CORNERS); do \
	    folder=$(XT_DIR)/bound/$${mode}_$$corner; windowed=$(XT_DIR)/windowed/$${mode}_$$corner; mkdir -p $$windowed; \
	    grep -q '^CROSSTALK TIMING DONE' $$folder/timing.log || { tail -n 20 $$folder/timing.log; exit 1; }; \
	    $(XT_CHECK) windows --spef $(XT_DIR)/$$corner.spef --windows $$folder/windows.tsv \
	        --late $$windowed/late.spef --early $$windowed/early.spef > $$windowed/windows.log || { cat $$windowed/windows.log; exit 1; }; \
	    echo "$$mode $$corner: $$(cat $$windowed/windows.log)"; done; done
	@$(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),\
	    $(call xt_session,$(XT_DIR)/windowed/$(mode)_$(corner),$(mode),$(corner),$(XT_DIR)/$(corner).spef,\
	        XT_LATE_SPEF=$(XT_DIR)/windowed/$(mode)_$(corner)/late.spef XT_EARLY_SPEF=$(XT_DIR)/windowed/$(mode)_$(corner)/early.spef))) wait
	@for folder in $(XT_DIR)/windowed/*_*; do \
	    grep -q '^CROSSTALK TIMING DONE' $$folder/timing.log || { tail -n 20 $$folder/timing.log; exit 1; }; \
	    rm -f $$folder/late.spef $$folder/early.spef; done
	@status=0; for model in bound windowed; do \
	    $(XT_CHECK) timing --tables $(XT_DIR)/$$model --signoff $(XT_SIGNOFF) > $(XT_DIR)/$$model.rpt || status=1; \
	    sed -n '1,/^$$/p' $(XT_DIR)/$$model.rpt; grep '^FAIL' $(XT_DIR)/$$model.rpt; tail -n 1 $(XT_DIR)/$$model.rpt; done; \
	    exit $$status

# The slow extraction must be refused against sign-off's fast one, and a copy of the
# slow SPEF with the couplings of one net that holds setup under the bound raised
# tenfold must fail that endpoint.
crosstalk-selftest: crosstalk-extract
	@rm -rf $(XT_DIR)/selftest; mkdir -p $(XT_DIR)/selftest
	@if $(XT_CHECK) coupling --spef $(XT_DIR)/slow.spef --reference $(XT_REFERENCE)/$(XT_CORNER_NAME_fast).spef \
	    --def $(XT_DEF) > $(XT_DIR)/selftest/coupling_other_corner.rpt; then \
	    echo "crosstalk-selftest: the slow extraction passed against the fast corner's"; exit 1; fi
	@echo "crosstalk-selftest: the slow extraction was refused against the fast corner's: $$(grep -c '^FAIL' $(XT_DIR)/selftest/coupling_other_corner.rpt) lines"
	@$(call xt_session,$(XT_DIR)/selftest/clean/func_slow,func,slow,$(XT_DIR)/slow.spef,) wait
	@$(XT_CHECK) pick --table $(XT_DIR)/selftest/clean/func_slow/timing.tsv --spef $(XT_DIR)/slow.spef \
	    > $(XT_DIR)/selftest/pick.txt || { cat $(XT_DIR)/selftest/pick.txt; exit 1; }
	@cat $(XT_DIR)/selftest/pick.txt
	@$(XT_CHECK) inflate --spef $(XT_DIR)/slow.spef --out $(XT_DIR)/selftest/inflated.spef \
	    --net "$$(sed -n 's/^net //p' $(XT_DIR)/selftest/pick.txt)" --factor 10
	@$(call xt_session,$(XT_DIR)/selftest/inflated/func_slow,func,slow,$(XT_DIR)/selftest/inflated.spef,) wait
	@rm -f $(XT_DIR)/selftest/inflated.spef
	@$(XT_CHECK) timing --tables $(XT_DIR)/selftest/inflated --modes func --corners slow \
	    > $(XT_DIR)/selftest/inflated.rpt; \
	    endpoint="$$(sed -n 's/^endpoint //p' $(XT_DIR)/selftest/pick.txt)"; \
	    if $(XT_CHECK) judge --table $(XT_DIR)/selftest/inflated/func_slow/timing.tsv --endpoint "$$endpoint"; then \
	        echo "CROSSTALK SELFTEST PASS"; else echo "CROSSTALK SELFTEST FAIL"; exit 1; fi

# The fixture: a victim beside an aggressor holds setup under the bound, and fails
# it with its coupling five times higher.
crosstalk-ci:
	@rm -rf build/crosstalk_ci; mkdir -p build/crosstalk_ci
	@for case in clean inflated; do \
	    spef=$(XT_CASE)/case.spef; \
	    if [ $$case = inflated ]; then spef=build/crosstalk_ci/inflated.spef; \
	        $(XT_CHECK) inflate --spef $(XT_CASE)/case.spef --out $$spef --net victim --factor 5 || exit 1; fi; \
	    mkdir -p build/crosstalk_ci/$$case/func_slow; \
	    XT_LIBS="$(STDCELL_SLOW_LIB)" XT_NETLIST=$(XT_CASE)/case.v XT_TOP=xt_case XT_SPEF=$$spef XT_MODE=func \
	        XT_CORNER_NAME=$(XT_CORNER_NAME_slow) XT_CORNER=slow XT_SDC=$(XT_CASE)/case.sdc XT_CLOCKS=clk \
	        XT_TABLE=build/crosstalk_ci/$$case/func_slow/timing.tsv \
	        $(LAYOUT_TOOL) -exit flow/crosstalk_timing.tcl > build/crosstalk_ci/$$case.log 2>&1 \
	        || { tail -n 20 build/crosstalk_ci/$$case.log; exit 1; }; \
	    $(XT_CHECK) timing --tables build/crosstalk_ci/$$case --modes func --corners slow --clocks clk \
	        > build/crosstalk_ci/$$case.rpt; echo "$$case: $$(tail -n 1 build/crosstalk_ci/$$case.rpt)"; done
	@grep -q '^CROSSTALK BOUND PASS' build/crosstalk_ci/clean.rpt \
	    || { cat build/crosstalk_ci/clean.rpt; echo "crosstalk-ci: the fixture was refused"; exit 1; }
	@grep -q '^FAIL: func slow setup register: .* at capture/D' build/crosstalk_ci/inflated.rpt \
	    || { cat build/crosstalk_ci/inflated.rpt; echo "crosstalk-ci: the inflated coupling was not refused at capture/D"; exit 1; }
	@for aggressor in "constant\t-\t-" "clk\t0.5000\t1.5000"; do \
	    printf "clock\tclk\t5.0000\nnet\tlaunched\tclk\t0.5000\t1.0000\nnet\tvictim\tclk\t0.6000\t1.6000\nnet\ta_out\t$$aggressor\n" \
	        > build/crosstalk_ci/windows.tsv; \
	    $(XT_CHECK) windows --spef $(XT_CASE)/case.spef --windows build/crosstalk_ci/windows.tsv \
	        --late build/crosstalk_ci/late.spef --early build/crosstalk_ci/early.spef > build/crosstalk_ci/windows.log || exit 1; \
	    grep -c ' 0.07$$' build/crosstalk_ci/late.spef; done > build/crosstalk_ci/constant.txt
	@test "$$(tr '\n' ' ' < build/crosstalk_ci/constant.txt)" = "0 4 " \
	    || { cat build/crosstalk_ci/constant.txt; echo "crosstalk-ci: a constant aggressor's coupling was doubled, or a switching one's was not"; exit 1; }
	@echo "constant: a coupling to a net held constant stays at its value, one to a switching net doubles"
	@echo "CROSSTALK CI PASS"

# COUPLED PARASITICS FOR THE HAND-OFF
# Sign-off's extraction with coupling kept between nets, for the chip's own
# crosstalk analysis, beside the views' SPEF with coupling grounded.
.PHONY: coupled-views
coupled-views: $(VIEWS)/$(DESIGN)_slow_coupled.spef $(VIEWS)/$(DESIGN)_fast_coupled.spef

$(VIEWS)/$(DESIGN)_slow_coupled.spef $(VIEWS)/$(DESIGN)_fast_coupled.spef: $(XT_DIR)/slow.spef $(VIEWS)/done
	cp $(XT_DIR)/slow.spef $(VIEWS)/$(DESIGN)_slow_coupled.spef
	cp $(XT_DIR)/fast.spef $(VIEWS)/$(DESIGN)_fast_coupled.spef
