# Metal-only release

# Folders and sources
# The release's sources are the 1.0 ones with the patches of eco/ applied, in
# a copy under the build folder. Every layout script finds its databases
# through BUILD_DIR.
ECO_DIR := build/v$(RELEASE)
export BUILD_DIR := $(ECO_DIR)
RTL_BASE := $(RTL)
BENCH_BASE := model/fleurance_model_pkg.sv tb/fleurance_bench_pkg.sv tb/fleurance_tb.sv
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
RTL := $(addprefix $(ECO_DIR)/,$(RTL_BASE))
SYNTH_DIR := $(ECO_DIR)/synth
LAYOUT_ROOT := $(ECO_DIR)
LAYOUT_DIR := $(ECO_DIR)/$(REVISION)
CHECKS_DIR := $(ECO_DIR)/checks
SIGNOFF_CONFIG := signoff/fleurance-$(RELEASE).toml

# Own checks and hand-off views
# The final netlist is proved against the patched RTL directly, since the
# 1.0 scan netlist lacks the change. The views' titles name the release.
EQUIV_FINAL := final-$(REVISION)-$(RELEASE)
EQUIV_VIA :=
HANDOFF_DIR := handoff/$(RELEASE)/$(REVISION)
HANDOFF_RETITLE = @sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release $(RELEASE), /; 1s/make handoff REVISION=/make handoff RELEASE=$(RELEASE) REVISION=/' $@

# Apply the patches to a copy
eco-sources release-sources: $(ECO_DIR)/sources.applied

$(ECO_DIR)/sources.sha256: $(RTL_BASE) $(BENCH_BASE) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(RTL_BASE) $(BENCH_BASE) $(ECO_PATCHES),RELEASE=$(RELEASE))

$(ECO_DIR)/sources.applied: $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb
	@cp $(RTL_BASE) $(ECO_DIR)/rtl/
	@cp model/fleurance_model_pkg.sv $(ECO_DIR)/model/
	@cp tb/fleurance_bench_pkg.sv tb/fleurance_tb.sv $(ECO_DIR)/tb/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; \
	done
	@touch $@

$(RTL): $(ECO_DIR)/sources.applied ;

# Layout stages
# The ECO starts from the routed 1.0 database of the same revision. Its
# first stage rewires spare gates, the second routes the nets that changed,
# and the 1.0 final stage writes the database and the views.
ECO_START := build/$(REVISION)/9_final.odb
export ECO_START_DB := $(ECO_START)
LAYOUT_KIND := eco
ECO_STAGES := 8_1_rewire 8_eco 9_final
ECO_SCRIPT_8_1_rewire := eco/rewire.tcl
ECO_SCRIPT_8_eco := eco/reroute.tcl
ECO_SCRIPT_9_final := flow/finish.tcl
ECO_SHARED := eco/spare_gates.tcl

$(ECO_START):
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=$(REVISION) routed

build/base/fleurance_scan.v:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=base build/base/4_scan.odb

# Placed database and scan netlist for the utilization check
# The ECO moves no cell, so both are the 1.0 ones.
utilization-check: $(LAYOUT_DIR)/5_placed.odb $(ECO_DIR)/base/fleurance_scan.v

$(LAYOUT_DIR)/5_placed.odb: build/$(REVISION)/5_placed.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/base/fleurance_scan.v: build/base/fleurance_scan.v
	@mkdir -p $(@D)
	cp $< $@

# Synthesized patched RTL
# The sign-off proves the ECO netlist against it, and the final netlist's
# own proof takes its hints.
signoff-run: $(SYNTH_DIR)/fleurance.v $(ECO_DIR)/sources.applied

build/equiv/$(EQUIV_FINAL).passed: $(SYNTH_DIR)/fleurance.v

# Worst paths through the rewired gates, for the run record
ECO_PATH_REPORTS := setup-func-slow hold-func-fast hold-shift-fast

eco-paths: $(foreach report,$(ECO_PATH_REPORTS),$(LAYOUT_DIR)/reports/eco-paths-$(report).txt)

$(LAYOUT_DIR)/reports/eco-paths-%.txt: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/views/fleurance_slow.lib $(LAYOUT_DIR)/views/fleurance_fast.lib eco/eco_paths.tcl
	@mkdir -p $(@D)
	@echo "eco paths: $* of the $(REVISION) revision"
	@set -- $(subst -, ,$*); CHECK=$$1 MODE=$$2 CORNER=$$3 REVISION=$(REVISION) \
	    $(PNR) eco/eco_paths.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log >&2; echo "eco paths: $* failed" >&2; exit 1; }
	@sed -n '/^eco_paths: through/,$$p' $@.log > $@
	@grep -E '^eco_paths: through|slack' $@

# Picture of the rerouted nets for the README
eco-picture: $(LAYOUT_DIR)/9_final.odb eco/picture.tcl
	REVISION=$(REVISION) IMAGE=doc/eco_$(REVISION).png $(OPENROAD) eco/picture.tcl
