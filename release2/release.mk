# Release 2.0

# Folders and sources
# The release's sources are release 1.1's with the changes of release2/
# applied, in a copy under the build folder. The layout scripts and the own
# checks run from that copy and find their databases through BUILD_DIR.
R2_DIR := build/v2.0
export BUILD_DIR := $(R2_DIR)
R2_RTL_BASE := $(RTL)
R2_BENCH_BASE := model/fleurance_model_pkg.sv tb/fleurance_bench_pkg.sv tb/fleurance_tb.sv
R2_FLOW_BASE := $(sort $(wildcard flow/*.tcl flow/*.py constraints/*.sdc checks/*.tcl checks/*.py checks/*.sh checks/*.sv))
R2_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch $(sort $(wildcard release2/*.patch))
R2_NEW := $(sort $(wildcard release2/rtl/*.v release2/model/*.sv release2/tb/*.sv))
R2_COPIES := $(addprefix $(R2_DIR)/,$(R2_RTL_BASE) $(R2_BENCH_BASE) $(R2_FLOW_BASE) $(patsubst release2/%,%,$(R2_NEW)))

RTL := $(sort $(filter $(R2_DIR)/rtl/%.v,$(R2_COPIES)))
FLOW_DIR := $(R2_DIR)/flow
CONSTRAINTS_DIR := $(R2_DIR)/constraints
CHECKS_SRC := $(R2_DIR)/checks
CHECKS_DIR := $(R2_DIR)/checks-work
SYNTH_DIR := $(R2_DIR)/synth
LAYOUT_ROOT := $(R2_DIR)
LAYOUT_DIR := $(R2_DIR)/$(REVISION)
SIGNOFF_CONFIG := signoff/fleurance-2.0.toml
PICTURE_PREFIX := doc/layout_2.0_

# Own checks and hand-off views
# The views' titles name the release.
EQUIV_FINAL := final-$(REVISION)-2.0
EQUIV_VIA := $(R2_DIR)/base/fleurance_scan.v
HANDOFF_DIR := handoff/2.0/$(REVISION)
HANDOFF_RETITLE = @sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release 2.0, /; 1s/make handoff REVISION=/make handoff RELEASE=2.0 REVISION=/' $@

# Apply the changes to a copy
release-sources: $(R2_DIR)/sources.applied

$(R2_DIR)/sources.sha256: $(R2_RTL_BASE) $(R2_BENCH_BASE) $(R2_FLOW_BASE) $(R2_PATCHES) $(R2_NEW) FORCE
	$(call content_stamp,$(R2_RTL_BASE) $(R2_BENCH_BASE) $(R2_FLOW_BASE) $(R2_PATCHES) $(R2_NEW),RELEASE=2.0)

$(R2_DIR)/sources.applied: $(R2_DIR)/sources.sha256
	@rm -rf $(addprefix $(R2_DIR)/,rtl model tb flow constraints checks)
	@for file in $(R2_RTL_BASE) $(R2_BENCH_BASE) $(R2_FLOW_BASE); do \
	    mkdir -p $(R2_DIR)/$$(dirname $$file) && cp $$file $(R2_DIR)/$$file || exit 1; \
	done
	@for patch in $(R2_PATCHES); do \
	    echo "release 2.0: applying $$patch"; \
	    patch -s -p1 -d $(R2_DIR) < $$patch || exit 1; \
	done
	@for file in $(R2_NEW); do \
	    target=$(R2_DIR)/$${file#release2/}; \
	    mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@touch $@

$(R2_COPIES): $(R2_DIR)/sources.applied ;

# Synthesized RTL for the sign-off's proofs, and the release 1.0 layout
# whose block edge the frozen check compares
POWER_TOML = signoff/power-2.0-$(REVISION).toml

signoff-run: $(SYNTH_DIR)/fleurance.v $(R2_DIR)/sources.applied build/$(REVISION)/9_final.def

build/$(REVISION)/9_final.def: build/$(REVISION)/9_final.odb ;

build/$(REVISION)/9_final.odb:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=$(REVISION) routed

# Feed points of the IR analysis, from the release's own routed straps
signoff/power-2.0-$(REVISION).toml: $(R2_DIR)/$(REVISION)/9_final.odb signoff/power_sources.py
	python3 signoff/power_sources.py $(R2_DIR)/$(REVISION)/9_final.def $@

# Power and IR with the memory test as the workload
# A run of its own, with its own folder, on the layout that make signoff
# judges.
mbist-power: $(R2_DIR)/sources.applied signoff/power-2.0-$(REVISION).toml
	signoff run signoff/fleurance-2.0-mbist.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only bench,placement,power,ir,goals \
	    --out build/signoff/mbist-power-$(REVISION)

# Earlier releases, rebuilt
# Each earlier release's routed DEF and GDS are built from this checkout and
# compared with the checksums of its release run.
RELEASE_SUMS := release2/releases.sha256
EARLIER_VIEWS := build/base/9_final.def build/base/fleurance.gds build/shrink/9_final.def build/shrink/fleurance.gds \
    build/v1.1/base/9_final.def build/v1.1/base/fleurance.gds build/v1.1/shrink/9_final.def build/v1.1/shrink/fleurance.gds

releases-rebuilt:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=base build/base/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=shrink build/shrink/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.1 REVISION=base build/v1.1/base/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.1 REVISION=shrink build/v1.1/shrink/fleurance.gds
	python3 checks/release_sums.py $(RELEASE_SUMS) $(EARLIER_VIEWS)

SIGNOFF_EXTRAS := mbist-power-base mbist-power-shrink releases-rebuilt

mbist-power-%:
	$(MAKE) --no-print-directory RELEASE=2.0 REVISION=$* mbist-power

# Worst paths at every corner in both modes, for the run record
PATH_REPORTS = $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(check)-$(mode)-$(corner))))

# Picture of the broadcast nets for the README
broadcast-picture: $(LAYOUT_DIR)/9_final.odb release2/broadcast_picture.tcl
	FLOW_DIR=$(FLOW_DIR) REVISION=$(REVISION) IMAGE=doc/broadcast_$(REVISION).png $(OPENROAD) release2/broadcast_picture.tcl

# Outline of release 1.0
# Both revisions keep release 1.0's outline, so the utilization check holds
# the shrink to 48% without asking that it drop another row.
utilization-check: export OUTLINE_RELEASE := 1.0
