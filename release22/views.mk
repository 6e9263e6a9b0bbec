# Hand-off views and their comparison with flat timing

# A release that includes this file sets VIEW_RELEASE, its name, and
# VIEW_DIR, its build folder, first. Release 2.2-160 brought these rules, and
# later releases hand off their revisions by the same rules.

# Routed layout of a revision
# The build's own names for these are set after this file is read, so the
# rules below name the files themselves.
VIEW_ROUTED = $(VIEW_DIR)/$(REVISION)/9_final.odb
VIEW_GDS = $(VIEW_DIR)/$(REVISION)/fleurance.gds

# Hand-off views
# The views' titles name the release. The committed views are LEF, the six
# Liberty views, the pin list and both modes' constraints. The hand-off script
# also writes the GDS, the final netlist and the nominal extraction (the
# corners scale its capacitance), compressed. These three are not committed,
# and make handoff-sums holds them by their sums.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_MODE_DIR = $(VIEW_DIR)/$(REVISION)/views
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),fleurance_$(mode)_$(corner).lib))
VIEW_FILES := fleurance_func.sdc fleurance_shift.sdc
VIEW_HELD := fleurance.gds.gz fleurance.v.gz fleurance.spef.gz
HANDOFF_DIR := handoff/$(VIEW_RELEASE)/$(REVISION)
HANDOFF_VIEWS := fleurance.lef $(VIEW_LIBS) fleurance_pins.txt $(VIEW_FILES)
HANDOFF_BUILT := $(VIEW_DIR)/$(REVISION)/handoff
HANDOFF_RETITLE = @case $@ in *.gz) ;; *) sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release $(VIEW_RELEASE), /; 1s/make handoff REVISION=/make handoff RELEASE=$(VIEW_RELEASE) REVISION=/' $@ ;; esac

# Timing view of one mode at one corner
# The model is written with the corner alone loaded, then its clock-to-output
# arcs take the constraints' derates and its checks their timed values, by
# release 2.1.1-160's view scripts.
# The mode views stand beside the build's own views of each corner, so the
# rule names its six targets.
$(addprefix $(VIEW_MODE_DIR)/,$(VIEW_LIBS)): $(VIEW_MODE_DIR)/fleurance_%.lib: $(VIEW_ROUTED) release211/flow/liberty.tcl release211/flow/liberty_fix.py \
    $(FLOW_DIR)/scenes.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
	@mkdir -p $(@D)
	@echo "views: Liberty of $* for the $(REVISION) revision"
	@set -- $(subst _, ,$*); MODE=$$1 CORNER=$$2 REVISION=$(REVISION) VIEWS_OUT=$(@D) FLOW_DIR=$(FLOW_DIR) \
	    $(call PNR_LOGGED,$(@D)/liberty_$*.log,release211/flow/liberty.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(@D)/liberty_$*.log >&2; echo "views: Liberty $* failed" >&2; exit 1; }
	python3 release211/flow/liberty_fix.py $(@D)/fleurance_$*.model.lib --points $(@D)/fleurance_$*.points \
	    --sdc $(@D)/fleurance_$*.sdc --out $@

$(addprefix $(HANDOFF_BUILT)/,$(VIEW_LIBS)): $(HANDOFF_BUILT)/fleurance_%.lib: $(VIEW_MODE_DIR)/fleurance_%.lib $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(@D)
	@tclsh $(FLOW_DIR)/handoff.tcl $(REVISION) $< $@
	$(HANDOFF_RETITLE)

# Layout files for the chip
$(HANDOFF_BUILT)/fleurance.gds.gz: $(VIEW_GDS) release22/checks/handoff_files.py
	@mkdir -p $(@D)
	python3 release22/checks/handoff_files.py --revision $(REVISION) --release $(VIEW_RELEASE) $< $@

$(HANDOFF_BUILT)/fleurance.v.gz $(HANDOFF_BUILT)/fleurance_func.sdc $(HANDOFF_BUILT)/fleurance_shift.sdc: \
    $(HANDOFF_BUILT)/%: $(VIEW_ROUTED) release22/checks/handoff_files.py
	@mkdir -p $(@D)
	python3 release22/checks/handoff_files.py --revision $(REVISION) --release $(VIEW_RELEASE) $(VIEWS)/$(patsubst %.gz,%,$*) $@

$(HANDOFF_BUILT)/fleurance.spef.gz: $(VIEW_ROUTED) release22/checks/handoff_files.py
	@mkdir -p $(@D)
	python3 release22/checks/handoff_files.py --revision $(REVISION) --release $(VIEW_RELEASE) $(VIEWS)/fleurance_typical.spef $@

handoff: $(addprefix $(HANDOFF_BUILT)/,$(VIEW_HELD))

views: $(addprefix $(VIEW_MODE_DIR)/,$(VIEW_LIBS))

.SECONDARY: $(addprefix $(VIEW_MODE_DIR)/,$(VIEW_LIBS))

# Comparison with flat timing
# Release 2.1.1-160's harness and scripts time the block twice, as its views
# and flat with its final netlist and extraction.
COMPARE_DIR = $(VIEW_DIR)/$(REVISION)/compare
COMPARE_SCENES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
COMPARE_ENV = COMPARE_DIR=$(COMPARE_DIR) COMPARE_LATENCY=$(COMPARE_DIR)/latency.txt FLOW_DIR=$(FLOW_DIR) REVISION=$(REVISION)

$(COMPARE_DIR)/harness.v: $(VIEW_ROUTED) release211/compare/harness.py
	@mkdir -p $(@D)
	python3 release211/compare/harness.py $(VIEWS)/fleurance.v --clocks clk_core cfg_clk --held scan_en test_mode \
	    --cfg-domain 's_axi_.*' rst_cfg_n --out $@ --pairs-out $(COMPARE_DIR)/pairs.txt

$(COMPARE_DIR)/harness_%.spef: $(VIEW_ROUTED) $(COMPARE_DIR)/harness.v release211/compare/harness_spef.py
	python3 release211/compare/harness_spef.py $(VIEWS)/fleurance_$*.spef --pairs $(COMPARE_DIR)/pairs.txt \
	    --contexts strong weak --joined clk_core cfg_clk --held scan_en test_mode --out $@

$(COMPARE_DIR)/flat.txt: $(COMPARE_DIR)/harness.v $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/harness_$(corner).spef) \
    release211/compare/compare.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
	@echo "view compare: flat run of the $(REVISION) revision, log in $@.log"
	@$(COMPARE_ENV) COMPARE_RUN=flat COMPARE_MODES="$(VIEW_MODES)" COMPARE_CORNERS="$(VIEW_CORNERS)" COMPARE_VIEWS=$(VIEWS) \
	    COMPARE_OUT=$@ $(call PNR_LOGGED,$@.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $@.log >&2; echo "view compare: flat run failed" >&2; exit 1; }

$(COMPARE_DIR)/view_%.txt: $(COMPARE_DIR)/flat.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODE_DIR)/fleurance_%_$(corner).lib)
	@echo "view compare: $* views of the $(REVISION) revision, log in $@.log"
	@$(COMPARE_ENV) COMPARE_RUN=view COMPARE_MODES=$* COMPARE_CORNERS="$(VIEW_CORNERS)" COMPARE_VIEWS=$(VIEW_MODE_DIR) \
	    COMPARE_OUT=$@ $(call PNR_LOGGED,$@.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $@.log >&2; echo "view compare: $* view run failed" >&2; exit 1; }

view-compare: $(COMPARE_DIR)/flat.txt $(foreach mode,$(VIEW_MODES),$(COMPARE_DIR)/view_$(mode).txt)
	python3 release211/compare/compare.py --revision $(REVISION) --flat $(COMPARE_DIR)/flat.txt \
	    --view $(foreach mode,$(VIEW_MODES),$(COMPARE_DIR)/view_$(mode).txt) --pairs $(COMPARE_DIR)/pairs.txt \
	    --scenes $(COMPARE_SCENES) --lacks release211/compare/lacks.txt --misses release211/compare/misses.txt \
	    --out $(COMPARE_DIR)/report.txt

view-compare-%:
	$(MAKE) --no-print-directory RELEASE=$(VIEW_RELEASE) REVISION=$* view-compare

# One view against flat timing
# The comparison's fault rewrites the slow functional view and compares that
# view alone, from the files that the fault names, without remaking them.
view-compare-func-slow:
	@mkdir -p $(COMPARE_DIR)/func_slow
	python3 release211/compare/harness.py $(VIEWS)/fleurance.v --clocks clk_core cfg_clk --held scan_en test_mode \
	    --cfg-domain 's_axi_.*' rst_cfg_n --out $(COMPARE_DIR)/func_slow/harness.v --pairs-out $(COMPARE_DIR)/func_slow/pairs.txt
	python3 release211/compare/harness_spef.py $(VIEWS)/fleurance_slow.spef --pairs $(COMPARE_DIR)/func_slow/pairs.txt \
	    --contexts strong weak --joined clk_core cfg_clk --held scan_en test_mode --out $(COMPARE_DIR)/func_slow/harness_slow.spef
	@for run in flat view; do \
	    views=$(VIEWS); [ $$run = view ] && views=$(VIEW_MODE_DIR); \
	    COMPARE_DIR=$(COMPARE_DIR)/func_slow COMPARE_LATENCY=$(COMPARE_DIR)/func_slow/latency.txt FLOW_DIR=$(FLOW_DIR) \
	    REVISION=$(REVISION) COMPARE_MODES=func COMPARE_CORNERS=slow COMPARE_RUN=$$run COMPARE_VIEWS=$$views \
	    COMPARE_OUT=$(COMPARE_DIR)/func_slow/$$run.txt \
	    $(call PNR_LOGGED,$(COMPARE_DIR)/func_slow/$$run.log,release211/compare/compare.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/func_slow/$$run.log >&2; echo "view compare: $$run run failed" >&2; exit 1; }; \
	done
	python3 release211/compare/compare.py --revision $(REVISION) --flat $(COMPARE_DIR)/func_slow/flat.txt \
	    --view $(COMPARE_DIR)/func_slow/view.txt --pairs $(COMPARE_DIR)/func_slow/pairs.txt --scenes func_slow \
	    --lacks release211/compare/lacks.txt --misses release211/compare/misses.txt --out $(COMPARE_DIR)/func_slow/report.txt
