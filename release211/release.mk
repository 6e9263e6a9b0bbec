# Release 2.1.1-160: release 2.1-160's layouts with views of both modes

# Sources and layouts
# The release hands off release 2.1-160's layouts, built as that release
# builds them under build/v2.1-160. Only the views and their comparison with
# flat timing are new, under build/v2.1.1-160; they read the routed
# database and its extraction, so that no layout stage's input changes.
include release21/release.mk

R211_DIR := build/v2.1.1-160
SIGNOFF_CONFIG := signoff/fleurance-2.1.1-160.toml
MODES := func shift
R211_VIEWS := $(R211_DIR)/$(REVISION)/views
R211_CORNERS := slow typical fast
R211_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(R211_CORNERS),fleurance_$(mode)_$(corner).lib))

# Hand-off views
# The views' titles name the release.
HANDOFF_DIR := handoff/2.1.1-160/$(REVISION)
HANDOFF_VIEWS := fleurance.lef $(R211_LIBS) fleurance_pins.txt
HANDOFF_BUILT := $(R211_DIR)/$(REVISION)/handoff
HANDOFF_RETITLE = @sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release 2.1.1-160, /; 1s/make handoff REVISION=/make handoff RELEASE=2.1.1-160 REVISION=/' $@

# Timing view of one mode at one corner
# The model is written with the corner alone loaded, then its clock-to-output
# arcs take the constraints' derates and its checks their timed values.
$(R211_VIEWS)/fleurance_%.lib: $(ROUTED) release211/flow/liberty.tcl release211/flow/liberty_fix.py \
    $(FLOW_DIR)/scenes.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
	@mkdir -p $(@D)
	@echo "views: Liberty of $* for the $(REVISION) revision"
	@set -- $(subst _, ,$*); MODE=$$1 CORNER=$$2 REVISION=$(REVISION) VIEWS_OUT=$(@D) FLOW_DIR=$(FLOW_DIR) \
	    $(call PNR_LOGGED,$(@D)/liberty_$*.log,release211/flow/liberty.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(@D)/liberty_$*.log >&2; echo "views: Liberty $* failed" >&2; exit 1; }
	python3 release211/flow/liberty_fix.py $(@D)/fleurance_$*.model.lib --points $(@D)/fleurance_$*.points \
	    --sdc $(@D)/fleurance_$*.sdc --out $@

$(HANDOFF_BUILT)/fleurance_%.lib: $(R211_VIEWS)/fleurance_%.lib $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(@D)
	@tclsh $(FLOW_DIR)/handoff.tcl $(REVISION) $< $@
	$(HANDOFF_RETITLE)

views: $(addprefix $(R211_VIEWS)/,$(R211_LIBS))

.SECONDARY: $(addprefix $(R211_VIEWS)/,$(R211_LIBS))

# Comparison with flat timing
# A harness of kit cells times the block twice: as its views, and flat with
# its final netlist and extraction. Corners are scenes of one session; the
# flat run times both modes at once, the views one mode a session, since the
# two modes' views have different arcs.
COMPARE_DIR := $(R211_DIR)/$(REVISION)/compare
COMPARE_CORNERS := $(R211_CORNERS)
COMPARE_SCENES := $(foreach mode,$(MODES),$(foreach corner,$(COMPARE_CORNERS),$(mode)_$(corner)))
COMPARE_ENV = COMPARE_DIR=$(COMPARE_DIR) COMPARE_LATENCY=$(COMPARE_DIR)/latency.txt FLOW_DIR=$(FLOW_DIR) REVISION=$(REVISION)

$(COMPARE_DIR)/harness.v: $(ROUTED) release211/compare/harness.py
	@mkdir -p $(@D)
	python3 release211/compare/harness.py $(VIEWS)/fleurance.v --clocks clk_core cfg_clk --held scan_en test_mode \
	    --cfg-domain 's_axi_.*' rst_cfg_n --out $@ --pairs-out $(COMPARE_DIR)/pairs.txt

$(COMPARE_DIR)/harness_%.spef: $(ROUTED) $(COMPARE_DIR)/harness.v release211/compare/harness_spef.py
	python3 release211/compare/harness_spef.py $(VIEWS)/fleurance_$*.spef --pairs $(COMPARE_DIR)/pairs.txt \
	    --contexts strong weak --joined clk_core cfg_clk --held scan_en test_mode --out $@

$(COMPARE_DIR)/flat.txt: $(COMPARE_DIR)/harness.v $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_DIR)/harness_$(corner).spef) \
    release211/compare/compare.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
	@echo "view compare: flat run of the $(REVISION) revision, log in $@.log"
	@$(COMPARE_ENV) COMPARE_RUN=flat COMPARE_MODES="$(MODES)" COMPARE_CORNERS="$(COMPARE_CORNERS)" COMPARE_VIEWS=$(VIEWS) \
	    COMPARE_OUT=$@ $(call PNR_LOGGED,$@.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $@.log >&2; echo "view compare: flat run failed" >&2; exit 1; }

$(COMPARE_DIR)/view_%.txt: $(COMPARE_DIR)/flat.txt $(foreach corner,$(COMPARE_CORNERS),$(R211_VIEWS)/fleurance_%_$(corner).lib)
	@echo "view compare: $* views of the $(REVISION) revision, log in $@.log"
	@$(COMPARE_ENV) COMPARE_RUN=view COMPARE_MODES=$* COMPARE_CORNERS="$(COMPARE_CORNERS)" COMPARE_VIEWS=$(R211_VIEWS) \
	    COMPARE_OUT=$@ $(call PNR_LOGGED,$@.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $@.log >&2; echo "view compare: $* view run failed" >&2; exit 1; }

view-compare: $(COMPARE_DIR)/flat.txt $(foreach mode,$(MODES),$(COMPARE_DIR)/view_$(mode).txt)
	python3 release211/compare/compare.py --revision $(REVISION) --flat $(COMPARE_DIR)/flat.txt \
	    --view $(foreach mode,$(MODES),$(COMPARE_DIR)/view_$(mode).txt) --pairs $(COMPARE_DIR)/pairs.txt \
	    --scenes $(COMPARE_SCENES) --lacks release211/compare/lacks.txt --misses release211/compare/misses.txt \
	    --out $(COMPARE_DIR)/report.txt

view-compare-%:
	$(MAKE) --no-print-directory RELEASE=2.1.1-160 REVISION=$* view-compare

# Earlier releases, rebuilt
EARLIER_RELEASES := 1.0 1.1 2.0 2.0-160 2.1-160
RELEASE_SUMS := release211/releases.sha256

# Memory test from an unknown state on both final netlists
mbist-xcheck-final-%:
	$(MAKE) --no-print-directory RELEASE=2.1.1-160 REVISION=$* mbist-xcheck-final

SIGNOFF_EXTRAS := mbist-power-base mbist-power-shrink view-compare-base view-compare-shrink \
    mbist-xcheck-final-base mbist-xcheck-final-shrink period-check releases-rebuilt

# One comparison from start to end
# $(1) work folder, $(2) folder of the netlist and extraction, $(3) folder of
# the views, $(4) environment, $(5) corners, $(6) options of the comparison.
# Only the functional mode is timed.
define compare_once
	@mkdir -p $(1)
	python3 release211/compare/harness.py $(2)/fleurance.v --clocks clk_core cfg_clk --held scan_en test_mode \
	    --cfg-domain 's_axi_.*' rst_cfg_n --out $(1)/harness.v --pairs-out $(1)/pairs.txt
	@for corner in $(5); do \
	    python3 release211/compare/harness_spef.py $(2)/fleurance_$$corner.spef --pairs $(1)/pairs.txt \
	        --contexts strong weak --joined clk_core cfg_clk --held scan_en test_mode --out $(1)/harness_$$corner.spef || exit 1; \
	done
	@$(4) COMPARE_DIR=$(1) COMPARE_LATENCY=$(1)/latency.txt COMPARE_MODES=func COMPARE_CORNERS="$(5)" \
	    COMPARE_RUN=flat COMPARE_VIEWS=$(2) COMPARE_OUT=$(1)/flat.txt \
	    $(call PNR_LOGGED,$(1)/flat.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(1)/flat.log >&2; echo "view compare: flat run failed" >&2; exit 1; }
	@$(4) COMPARE_DIR=$(1) COMPARE_LATENCY=$(1)/latency.txt COMPARE_MODES=func COMPARE_CORNERS="$(5)" \
	    COMPARE_RUN=view COMPARE_VIEWS=$(3) COMPARE_OUT=$(1)/view_func.txt \
	    $(call PNR_LOGGED,$(1)/view.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(1)/view.log >&2; echo "view compare: view run failed" >&2; exit 1; }
	python3 release211/compare/compare.py --revision $(REVISION) --flat $(1)/flat.txt --view $(1)/view_func.txt \
	    --pairs $(1)/pairs.txt --scenes $(foreach corner,$(5),func_$(corner)) --lacks release211/compare/lacks.txt \
	    --misses release211/compare/misses.txt --out $(1)/report.txt $(6)
endef

# One view against flat timing
# The comparison's fault rewrites the slow functional view and compares that
# view alone, from the files that the fault names, without remaking them.
view-compare-func-slow:
	$(call compare_once,$(COMPARE_DIR)/func_slow,$(VIEWS),$(R211_VIEWS),FLOW_DIR=$(FLOW_DIR) REVISION=$(REVISION),slow,)

# Views already handed off
# The functional views committed for an earlier release are compared once
# with flat timing of that release's own layout. The comparison is a record:
# its misses are counted, not judged.
COMMITTED_RELEASE ?= 2.1-160
COMMITTED_FOLDER = $(call release_folder,$(COMMITTED_RELEASE))
COMMITTED_FLOW = $(if $(filter 1.0,$(COMMITTED_RELEASE)),flow,$(COMMITTED_FOLDER)/flow)
COMMITTED_LIBS = $(if $(filter 1.0,$(COMMITTED_RELEASE)),handoff/$(REVISION),handoff/$(COMMITTED_RELEASE)/$(REVISION))
COMMITTED_DIR = $(R211_DIR)/committed-$(COMMITTED_RELEASE)/$(REVISION)

committed-view-compare:
	@mkdir -p $(COMMITTED_DIR)
	@for corner in $(R211_CORNERS); do \
	    test -s $(COMMITTED_LIBS)/fleurance_$$corner.lib || { echo "view compare: missing $(COMMITTED_LIBS)/fleurance_$$corner.lib" >&2; exit 1; }; \
	    cp $(COMMITTED_LIBS)/fleurance_$$corner.lib $(COMMITTED_DIR)/fleurance_func_$$corner.lib || exit 1; \
	done
	$(call compare_once,$(COMMITTED_DIR),$(COMMITTED_FOLDER)/$(REVISION)/views,$(COMMITTED_DIR),BUILD_DIR=$(COMMITTED_FOLDER) FLOW_DIR=$(COMMITTED_FLOW) REVISION=$(REVISION),$(R211_CORNERS),--record)
