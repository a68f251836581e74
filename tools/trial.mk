# LAYOUT TRIALS
# A trial builds a layout from the RTL on a copy of the committed tree with one
# patch of flow/trials applied, checks its clock tree, and times it under the
# crosstalk bound with this timer's own reading as the base, since a trial has no
# sign-off run. Its figures are not sign-off figures.
TRIAL ?=
TRIAL_THREADS ?= 7
TRIAL_DIR = build/trials/$(TRIAL)

.PHONY: trial crosstalk-bound

trial:
	@test -n "$(TRIAL)" && test -f flow/trials/$(TRIAL).patch \
	    || { echo "trial: TRIAL=$(TRIAL) names no patch in flow/trials"; exit 1; }
	rm -rf $(TRIAL_DIR); mkdir -p $(TRIAL_DIR)
	git archive HEAD | tar -x -C $(TRIAL_DIR)
	patch -d $(TRIAL_DIR) -p1 --quiet < flow/trials/$(TRIAL).patch
	$(MAKE) -C $(TRIAL_DIR) eco THREADS=$(TRIAL_THREADS) > $(TRIAL_DIR)/layout.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/layout.log; exit 1; }
	@$(MAKE) -C $(TRIAL_DIR) --no-print-directory check-clock > $(TRIAL_DIR)/check_clock.log 2>&1; \
	    grep -E '^(clk_pg .*(slow|fast)|FAIL)' $(TRIAL_DIR)/check_clock.log; \
	    grep -q '^clk_pg .* slow ' $(TRIAL_DIR)/check_clock.log || { echo "trial: no clock report"; exit 1; }
	$(MAKE) -C $(TRIAL_DIR) --no-print-directory crosstalk-bound

# The six sessions of the bound on the coupled extraction, each endpoint's change
# added to this timer's own base.
crosstalk-bound: crosstalk-extract
	@rm -rf $(XT_DIR)/bound
	@$(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),\
	    $(call xt_session,$(XT_DIR)/bound/$(mode)_$(corner),$(mode),$(corner),$(XT_DIR)/$(corner).spef,))) wait
	@for folder in $(XT_DIR)/bound/*_*; do \
	    grep -q '^CROSSTALK TIMING DONE' $$folder/timing.log || { tail -n 20 $$folder/timing.log; exit 1; }; done
	@$(XT_CHECK) timing --tables $(XT_DIR)/bound > $(XT_DIR)/bound.rpt; status=$$?; \
	    sed -n '1,/^$$/p' $(XT_DIR)/bound.rpt; tail -n 1 $(XT_DIR)/bound.rpt; exit $$status
