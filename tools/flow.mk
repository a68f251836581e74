# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

SYNTH_DIR := $(BUILD)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports

RTL_SOURCES := $(if $(wildcard $(RTL_FILE_LIST)),$(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_FILE_LIST) | grep -v '^ *[-+]'))
KIT_VIEWS := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_SLOW_LIB) $(SRAM_LEFS) $(SRAM_SLOW_LIBS)
FAST_VIEWS := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILE) $(PLATFORM_DIR)/setRC.tcl

export DESIGN THREADS TECH_LEF STDCELL_LEF STDCELL_SLOW_LIB SRAM_LEFS SRAM_SLOW_LIBS STDCELL_FAST_LIB SRAM_FAST_LIBS
export EXTRACTION_RULES
export RTL_FILE_LIST SDC_FILE SIGNOFF_SDC_DIR PLATFORM_DIR SYNTH_NETLIST REPORTS
export EDA_NO_STAMP := 1

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the md5 sums of a stage's inputs and is rewritten only when one of
# them changes, so a stage reruns on new content and never on a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# SYNTHESIS
$(STAMPS)/1_synth.md5: FORCE
	$(call write_stamp,$(RTL_FILE_LIST) $(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl $(KIT_VIEWS))

$(SYNTH_NETLIST): $(STAMPS)/1_synth.md5
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_TOOL) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt

# LAYOUT STAGES
# $(call layout_stage,STAGE,SCRIPT,PREVIOUS STAGE[,CORNERS[,TOOL SETTINGS]])
# Each stage starts from the saved database of the one before and saves its own
# database and DEF. The stamp reads the previous DEF, whose content follows the
# database's. A stage given corners loads the fast views too.
define layout_stage
$(STAMPS)/$(1).md5: $(BUILD)/$(3).odb FORCE
	$$(call write_stamp,$(BUILD)/$(3).def flow/$(2).tcl $(FLOW_COMMON) $(if $(4),$(FAST_VIEWS)) $(5))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).md5
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(BUILD)/$(3).odb OUTPUT_DB=$(BUILD)/$(1).odb OUTPUT_DEF=$(BUILD)/$(1).def OUTPUT_NETLIST=$(BUILD)/$(1).v \
	    $(if $(4),CORNERS="$(4)") $(if $(5),TOOL_SETTINGS=$(5)) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 \
	    || { rm -f $(BUILD)/$(1).odb; tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^\[INFO LPN-0001\]' $(LOGS)/$(1).log | tail -n 1 || true
endef

$(STAMPS)/2_1_floorplan.md5: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl $(FLOW_COMMON) $(KIT_VIEWS))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.md5
	@mkdir -p $(LOGS) $(REPORTS)
	OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/2_1_floorplan.def \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOGS)/2_1_floorplan.log; exit 1; }

$(eval $(call layout_stage,2_2_scan_insert,scan_insert,2_1_floorplan))
$(eval $(call layout_stage,2_3_pdn,pdn,2_2_scan_insert))
$(eval $(call layout_stage,3_1_global_place,global_place,2_3_pdn))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,3_1_global_place))
$(eval $(call layout_stage,3_3_detail_place,detail_place,3_2_scan_stitch))
$(eval $(call layout_stage,3_4_spares,spares,3_3_detail_place))
$(eval $(call layout_stage,4_1_cts,cts,3_4_spares,$(CORNERS)))
$(eval $(call layout_stage,5_1_global_route,global_route,4_1_cts,$(CORNERS)))
$(eval $(call layout_stage,5_2_route,route,5_1_global_route,$(CORNERS)))
# The repair on the routed design may spend more area for slack than the tool's
# default price: sign-off's extraction at slow reads long nets 12% heavier than
# the flow's, and the core has room.
$(eval $(call layout_stage,6_1_eco,eco,5_2_route,$(CORNERS),tools/eco_settings.tcl))

# TIMING
$(STAMPS)/timing_place.md5: $(BUILD)/3_3_detail_place.odb FORCE
	$(call write_stamp,$(BUILD)/3_3_detail_place.def flow/report_timing.tcl $(FLOW_COMMON))

$(REPORTS)/timing_place.rpt: $(STAMPS)/timing_place.md5
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(BUILD)/3_3_detail_place.odb TIMING_REPORT=$@ \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_timing.tcl > $(LOGS)/timing_place.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOGS)/timing_place.log; exit 1; }
	@grep -E '^(wns|tns)' $@

# STAGE TIMING
# $(call stage_timing,STAGE): every check at both corners, on extracted wires once
# the stage is routed.
define stage_timing
$(STAMPS)/timing_$(1).md5: $(BUILD)/$(1).odb FORCE
	$$(call write_stamp,$(BUILD)/$(1).def flow/report_stage.tcl $(FLOW_COMMON) $(FAST_VIEWS))

$(REPORTS)/timing_$(1).rpt: $(STAMPS)/timing_$(1).md5
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(BUILD)/$(1).odb TIMING_REPORT=$$@ CORNERS="$(CORNERS)" \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_stage.tcl > $(LOGS)/timing_$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(LOGS)/timing_$(1).log; exit 1; }
	@head -n 5 $$@
endef

$(foreach stage,4_1_cts 5_1_global_route 5_2_route 6_1_eco,$(eval $(call stage_timing,$(stage))))

# FINAL LAYOUT
# The final database, DEF, netlist and GDS come from FINAL_STAGE, the timing ECO on
# the routed design unless another stage is asked for.
FINAL_STAGE ?= 6_1_eco
STDCELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
export STDCELL_GDS SRAM_GDS

$(STAMPS)/final.md5: $(BUILD)/$(FINAL_STAGE).odb FORCE
	$(call write_stamp,$(BUILD)/$(FINAL_STAGE).def flow/finish.tcl tools/write_gds.tcl $(FLOW_COMMON) $(FAST_VIEWS) $(STDCELL_GDS) $(SRAM_GDS))

$(BUILD)/final.gds: $(STAMPS)/final.md5
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(BUILD)/$(FINAL_STAGE).odb FINAL_DB=$(BUILD)/final.odb FINAL_DEF=$(BUILD)/final.def \
	    FINAL_NETLIST=$(BUILD)/final.v CORNERS="$(CORNERS)" \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/finish.tcl > $(LOGS)/final.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOGS)/final.log; exit 1; }
	FINAL_DB=$(BUILD)/final.odb FINAL_GDS=$@ \
	    $(LAYOUT_TOOL) -exit tools/write_gds.tcl > $(LOGS)/final_gds.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOGS)/final_gds.log; exit 1; }
	@echo "final layout from $(FINAL_STAGE): $@"

# CLOCK CHECK
# Insertion and skew of each clock at each corner, one corner loaded at a time,
# held to the limits of the settings or to CLOCK_SKEW_LIMIT and CLOCK_INSERTION_LIMIT.
CLOCK_DB ?= $(BUILD)/final.odb
define clock_check
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; for corner in $(CORNERS); do \
	    INPUT_DB=$(CLOCK_DB) CORNERS=$$corner CLOCK_REPORT=$(REPORTS)/clock_$(1)$$corner.rpt $(2) \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_clock.tcl > $(LOGS)/clock_$(1)$$corner.log 2>&1; \
	    result=$$?; \
	    if [ ! -s $(REPORTS)/clock_$(1)$$corner.rpt ]; then tail -n 20 $(LOGS)/clock_$(1)$$corner.log; result=2; fi; \
	    cat $(REPORTS)/clock_$(1)$$corner.rpt 2>/dev/null; \
	    if [ $$result -ne 0 ]; then status=1; fi; \
	done; exit $$status
endef

# RESET TREE CHECK
# $(call reset_check,DATABASE,REPORT NAME): each reset tree of the database at the
# slow corner, held to the depth of the settings.
define reset_check
	@mkdir -p $(LOGS) $(REPORTS)
	@INPUT_DB=$(1) CORNERS=slow RESET_REPORT=$(REPORTS)/$(2).rpt \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_reset.tcl > $(LOGS)/$(2).log 2>&1; \
	result=$$?; \
	if ! grep -q '^check-reset: ' $(REPORTS)/$(2).rpt 2>/dev/null; then \
	    tail -n 20 $(LOGS)/$(2).log; echo "FAIL: no reset tree report (exit $$result)"; exit 1; fi; \
	cat $(REPORTS)/$(2).rpt; exit $$result
endef

# $(call reset_damage,DATABASE,OUTPUT,LENGTH,KIND): a copy of the database with
# LENGTH buffers strung ahead of one reset pin (string), or with every tree buffer
# at the smallest size (downsize).
define reset_damage
	@mkdir -p $(LOGS)
	INPUT_DB=$(1) OUTPUT_DB=$(2) STRING_LENGTH=$(3) RESET_DAMAGE=$(4) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/damage_reset.tcl > $(LOGS)/reset_damage_$(4).log 2>&1 \
	    || { tail -n 20 $(LOGS)/reset_damage_$(4).log; exit 1; }
	@grep '^damage: ' $(LOGS)/reset_damage_$(4).log
endef

# HAND-OFF VIEWS
# A LEF abstract whose signal pins carry the gate and diffusion area of their nets, a
# Liberty model of each mode at each corner, SPEF for each corner, the netlist, the
# SDC of both modes and the recovery and removal checks. Each corner has sessions of
# its own, and each mode's model is written from its constraints without their
# driving cells. The shift model leaves scan_en free, so that it carries scan_en's
# setup and hold to each clock for the edges between shift and capture.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift atspeed
export VIEW_MODES

$(STAMPS)/views.md5: $(BUILD)/final.gds FORCE
	$(call write_stamp,$(BUILD)/final.def flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN)_$(mode).sdc) $(FLOW_COMMON) $(FAST_VIEWS))

$(VIEWS)/done: $(STAMPS)/views.md5
	@rm -rf $(VIEWS); mkdir -p $(VIEWS) $(LOGS)
	for mode in $(VIEW_MODES); do \
	    sed -e '/^ *set_driving_cell /d' -e '/^ *set_case_analysis 1 \[get_ports scan_en\]/d' \
	        constraints/$(DESIGN)_$$mode.sdc > $(VIEWS)/model_$$mode.sdc; done
	@for corner in $(CORNERS); do \
	    echo "views: timing at $$corner"; \
	    INPUT_DB=$(BUILD)/final.odb CORNERS=$$corner SDC_FILE=constraints/$(DESIGN)_func.sdc VIEWS=$(VIEWS) VIEW_STEP=timing \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/views.tcl > $(LOGS)/views_timing_$$corner.log 2>&1 \
	        || { tail -n 20 $(LOGS)/views_timing_$$corner.log; exit 1; }; \
	    for mode in $(VIEW_MODES); do \
	        echo "views: $$mode model at $$corner"; \
	        INPUT_DB=$(BUILD)/final.odb CORNERS=$$corner SDC_FILE=$(VIEWS)/model_$$mode.sdc VIEWS=$(VIEWS) \
	            VIEW_STEP=model VIEW_MODE=$$mode \
	            $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/views.tcl > $(LOGS)/views_model_$${mode}_$$corner.log 2>&1 \
	            || { tail -n 20 $(LOGS)/views_model_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "views: constraints of $$mode"; \
	    INPUT_DB=$(BUILD)/final.odb CORNERS=slow SDC_FILE=constraints/$(DESIGN)_$$mode.sdc VIEWS=$(VIEWS) \
	        VIEW_STEP=constraints VIEW_MODE=$$mode \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/views.tcl > $(LOGS)/views_sdc_$$mode.log 2>&1 \
	        || { tail -n 20 $(LOGS)/views_sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(VIEWS)/model_*.sdc
	@ls $(VIEWS) > $@

# VIEWS CHECK
# $(call views_check,FOLDER,LOG NAME): the views of FOLDER read back, the netlist, LEF
# and SDC in one session and each Liberty model in a session of its own, since a
# second model of the same cell would lend it the first one's pins. A session passes
# only on exit 0 with its closing count and no failure, error or unmatched object.
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(DESIGN)_$(mode)_$(corner).lib))

define views_check
	@mkdir -p $(LOGS)
	@status=0; for part in design $(VIEW_MODELS); do \
	    log=$(LOGS)/$(2)_$${part%.lib}.log; \
	    VIEWS=$(1) VIEW_PART=$$part timeout 600 \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/check_views.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -E '^(PASS|FAIL): ' $$log || true; \
	    grep -q '^FAIL: ' $$log && status=1; \
	    stray=$$(grep -vE '^(PASS|FAIL): ' $$log | grep -E '$(UNMATCHED_CONSTRAINT)|^\[ERROR |^Error'); \
	    if [ -n "$$stray" ]; then echo "$$stray" | sed "s|^|FAIL: $$part: |"; status=1; fi; \
	    if ! grep -qE "^check-views: $$part: [1-9][0-9]* checks passed$$" $$log; then \
	        echo "FAIL: $$part: no passing result (exit $$code), see $$log"; status=1; \
	    elif [ $$code -ne 0 ]; then echo "FAIL: $$part: exit $$code, see $$log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: $(1) refused"; exit 1; fi; \
	echo "check-views: $(1) passed"
endef

# PICTURE
$(STAMPS)/picture.md5: $(BUILD)/3_3_detail_place.odb FORCE
	$(call write_stamp,$(BUILD)/3_3_detail_place.def flow/picture.tcl)

$(BUILD)/$(DESIGN)_place.png: $(STAMPS)/picture.md5
	@mkdir -p $(LOGS)
	INPUT_DEF=$(BUILD)/3_3_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down. The scan outputs leave
# both designs, as wires in the netlist where port buffers drive them, and scan_en
# is held at 0. EQ_NETLIST is the stitched netlist, or the final one.
EQUIV_RESULT := $(BUILD)/eqcheck/result.txt
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_NETLIST ?= $(BUILD)/3_2_scan_stitch.v
comma := ,

$(BUILD)/eqcheck/in/ref.v: $(STAMPS)/1_synth.md5
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(BUILD)/eqcheck/ref.findings -o $@ -f $(RTL_FILE_LIST) \
	    > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -n 20 $(LOGS)/eqcheck_ref.log; exit 1; }

# A stage's netlist is written with its database, and the final one with the GDS.
$(BUILD)/3_2_scan_stitch.v: $(BUILD)/3_2_scan_stitch.odb ;
$(BUILD)/final.v: $(BUILD)/final.gds ;

$(STAMPS)/eqcheck.md5: $(BUILD)/eqcheck/in/ref.v $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(BUILD)/eqcheck/in/ref.v $(EQ_NETLIST) $(SYNTH_DIR)/stages/hints.lec tools/eqcheck.yaml.in)

$(BUILD)/eqcheck/result.txt: $(STAMPS)/eqcheck.md5
	rm -rf $(BUILD)/eqcheck/in/stages $(BUILD)/eqcheck/result.txt
	cp -r $(SYNTH_DIR)/stages $(BUILD)/eqcheck/in/stages
	perl -0pe 's/\n\s*scan_out,/\n/; s/,\s*\n\s*scan_out\)/)/; s/^(\s*)output (\[\d+:0\]) scan_out;\n/$$1wire $$2 scan_out;\n/m; s/^\s*assign scan_out\[\d+\] = .*;\n//mg' \
	    $(EQ_NETLIST) > $(BUILD)/eqcheck/in/netlist.v
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))|" \
	    tools/eqcheck.yaml.in > $(BUILD)/eqcheck/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml > $(EQ_DIR)/run.log 2>&1; \
	    status=$$?; tail -n 5 $(EQ_DIR)/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(EQ_DIR)/run.log"; exit 1; fi
	echo "equivalent: $(EQ_NETLIST)" > $@

# CI GATES
# The constraints must match every object that they name, in each stage that read
# them, and every endpoint of the stitched design must be timed. Illegal macros and
# open supplies stop their own stages.
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\] .*nothing is named
CI_STAGES := 1_synth 2_1_floorplan 2_2_scan_insert 2_3_pdn 3_1_global_place 3_2_scan_stitch

define ci_gates
	@for stage in $(CI_STAGES); do \
	    test -s $(LOGS)/$$stage.log || { echo "ci-flow: no log of $$stage"; exit 1; }; done
	@test -f $(REPORTS)/unconstrained.rpt || { echo "ci-flow: no report of unconstrained endpoints"; exit 1; }
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(foreach stage,$(CI_STAGES),$(LOGS)/$(stage).log); then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@if [ -s $(REPORTS)/unconstrained.rpt ]; then \
	    head -n 20 $(REPORTS)/unconstrained.rpt; echo "ci-flow: unconstrained endpoints"; exit 1; fi
	@echo "ci-flow: constraints match, every endpoint is timed, macros are legal, supplies are connected"
endef

# REVIEW REPORT
# The microcode SRAM inputs, the root gate's enable and the worst endpoints by
# class, on the final layout, one corner loaded at a time.
REVIEW_PARASITICS ?= build/signoff/full/parasitics

.PHONY: review-report
review-report: $(BUILD)/final.gds
	@mkdir -p $(LOGS) $(REPORTS)
	@for corner in $(CORNERS); do \
	    INPUT_DB=$(BUILD)/final.odb CORNERS=$$corner SDC_FILE=constraints/$(DESIGN)_func.sdc REVIEW_PARASITICS=$(REVIEW_PARASITICS) REVIEW_REPORT=$(REPORTS)/review_$$corner.rpt \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_review.tcl > $(LOGS)/review_$$corner.log 2>&1 \
	        || { tail -n 20 $(LOGS)/review_$$corner.log; exit 1; }; \
	    cat $(REPORTS)/review_$$corner.rpt; \
	done

# CAPTURE TIMING
# The scan capture cycle on the final layout, one corner loaded at a time, with
# scan_en held at 0 and, in the second set of reports, free against the tester's
# edges. CAPTURE_DB names another database, which is read and never rebuilt. Each
# corner is extracted once per run and its SPEF shared by both sets. Every figure
# must parse, and a negative slack fails.
CAPTURE_DB ?= $(BUILD)/final.odb
CAPTURE_MODES := capture capture_scan_en

.PHONY: timing-capture
timing-capture: $(CAPTURE_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -rf $(BUILD)/capture_parasitics_*
	@status=0; for mode in $(CAPTURE_MODES); do for corner in $(CORNERS); do \
	    report=$(REPORTS)/timing_$${mode}_$$corner.rpt; log=$(LOGS)/timing_$${mode}_$$corner.log; rm -f $$report; \
	    INPUT_DB=$(CAPTURE_DB) CORNERS=$$corner SDC_FILE=constraints/$(DESIGN)_$$mode.sdc TIMING_REPORT=$$report \
	        CAPTURE_PARASITICS=$(BUILD)/capture_parasitics_$$corner \
	        $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_capture.tcl > $$log 2>&1; \
	    code=$$?; \
	    if [ ! -s $$report ]; then tail -n 20 $$log; echo "FAIL: $$mode $$corner: no report (exit $$code)"; status=1; continue; fi; \
	    awk -v mode=$$mode -v corner=$$corner -v code=$$code ' \
	        /^clocks: / { clocks = $$2 } \
	        /^capture / { if ($$5 !~ /^-?[0-9]+\.[0-9]+$$/ || $$6 !~ /^[0-9]+$$/) { print "FAIL: " mode " " corner ": unparsed: " $$0; bad = 1; next } \
	            line = line sprintf(" %s %s %s", $$3, $$4, $$5); count++; fails += $$6; if ($$5 < 0) negative = 1 } \
	        /^scan_en / && $$5 != "held" { if ($$5 !~ /^-?[0-9]+\.[0-9]+$$/ || $$6 !~ /^[0-9]+$$/) { print "FAIL: " mode " " corner ": unparsed: " $$0; bad = 1; next } \
	            line = line sprintf(" scan_en-%s %s %s", $$3, $$4, $$5); free++; fails += $$6; if ($$5 < 0) negative = 1 } \
	        END { if (code != 0) { print "FAIL: " mode " " corner ": exit " code; bad = 1 } \
	            if (clocks < 1 || count != 2 * clocks) { print "FAIL: " mode " " corner ": " count " of " 2 * clocks " clock figures"; bad = 1 } \
	            if (mode ~ /scan_en$$/ && free != 2 * clocks) { print "FAIL: " mode " " corner ": " free + 0 " of " 2 * clocks " scan_en figures"; bad = 1 } \
	            print "timing-" mode " " corner ":" line ", " fails " failing endpoints"; \
	            if (fails > 0 || negative) { print "FAIL: " mode " " corner ": " fails " failing endpoints, see " FILENAME; bad = 1 } \
	            exit bad }' $$report || status=1; \
	done; done; exit $$status

# EQUIVALENCE TO RELEASE 1.6 IN FUNCTIONAL MODE
# Release 1.6's RTL is release 1.5's with the read word change of its ECO patch,
# both taken from the release 1.7 commit. The reset crossing mend (the RTL diff
# between RESET_MEND_BASE and RESET_MEND_COMMIT, in four modules that release
# 1.6 shares with them) is applied on top. The synthesized netlist of this tree,
# with scan_mode and scan_en held at 0, must be equal to it. Release 1.5's RTL
# with the mend but without the read word patch must be refused, with the
# difference found at the SRAMs' data pins.
RELEASE16_COMMIT := afa17df
RELEASE16_PATCH := eco/mbist_read_complement.patch
RESET_MEND_BASE := af26b26
RESET_MEND_COMMIT := dc65c97
R16_DIR = $(realpath $(BUILD))/eqcheck16

define release16_check
	@rm -rf $(BUILD)/eqcheck16/$(1) && mkdir -p $(BUILD)/eqcheck16/$(1)/in/tree $(LOGS)
	git archive $(RELEASE16_COMMIT) rtl eco | tar -x -C $(BUILD)/eqcheck16/$(1)/in/tree
	$(if $(2),sed -n '/^--- a/$(comma)$$p' $(BUILD)/eqcheck16/$(1)/in/tree/$(RELEASE16_PATCH) | patch -s -p1 -d $(BUILD)/eqcheck16/$(1)/in/tree)
	git diff $(RESET_MEND_BASE) $(RESET_MEND_COMMIT) -- rtl > $(BUILD)/eqcheck16/$(1)/in/reset_mend.patch
	test -s $(BUILD)/eqcheck16/$(1)/in/reset_mend.patch
	patch -s -p1 -d $(BUILD)/eqcheck16/$(1)/in/tree < $(BUILD)/eqcheck16/$(1)/in/reset_mend.patch
	sed 's|^rtl/|$(R16_DIR)/$(1)/in/tree/rtl/|' $(BUILD)/eqcheck16/$(1)/in/tree/rtl/files.f > $(BUILD)/eqcheck16/$(1)/in/files.f
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
	    -o $(BUILD)/eqcheck16/$(1)/in/ref.v -f $(BUILD)/eqcheck16/$(1)/in/files.f \
	    > $(LOGS)/eqcheck16_$(1)_ref.log 2>&1 || { tail -n 20 $(LOGS)/eqcheck16_$(1)_ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(BUILD)/eqcheck16/$(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(BUILD)/eqcheck16/$(1)/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))|" \
	    -e 's|constants: {scan_en: 0}|constants: {scan_en: 0, scan_mode: 0}|' \
	    tools/eqcheck.yaml.in > $(BUILD)/eqcheck16/$(1)/job.yaml
	cd $(R16_DIR)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_status; tail -n 3 run.log
endef

.PHONY: equivalence-release16 equivalence-release16-selftest
equivalence-release16: $(SYNTH_NETLIST)
	$(call release16_check,release16,patch)
	@status=$$(cat $(BUILD)/eqcheck16/release16/exit_status); \
	if [ "$$status" -ne 0 ]; then echo "equivalence-release16: exit $$status, not proven equal to release 1.6"; exit 1; fi
	@echo "equivalence-release16: equal to release 1.6 with the reset crossing mend, scan_mode and scan_en at 0"

equivalence-release16-selftest: $(SYNTH_NETLIST)
	$(call release16_check,release15,)
	@status=$$(cat $(BUILD)/eqcheck16/release15/exit_status); \
	if [ "$$status" -eq 0 ]; then echo "equivalence-release16-selftest: release 1.5 was taken as equal"; exit 1; fi; \
	if ! grep -q 'points that differ.*A_BIST_DIN' $(BUILD)/eqcheck16/release15/run.log; then \
	    echo "equivalence-release16-selftest: release 1.5 was refused (exit $$status), but not at the SRAMs' data pins"; exit 1; fi
	@echo "equivalence-release16-selftest: release 1.5 with the reset crossing mend, without the read word change, was refused at the SRAMs' data pins"
