# Release 2.0-160: the 160 MHz speed grade of release 2.0

# Folders and sources
# The grade's sources are release 2.0's, as make RELEASE=2.0 release-sources
# applies them under build/v2.0, with the changes of grade160/ applied to a
# copy in the grade's own folder. The layout scripts and the own checks run
# from that copy and find their databases through BUILD_DIR.
R2_DIR := build/v2.0
G160_DIR := build/v2.0-160
export BUILD_DIR := $(G160_DIR)
G160_TREES := rtl model tb flow constraints checks
G160_PATCHES := $(sort $(wildcard grade160/*.patch))
G160_NEW := $(sort $(wildcard grade160/rtl/*.v grade160/flow/*.tcl))

G160_COPIES := $(addprefix $(G160_DIR)/,$(sort \
    $(wildcard rtl/*.v model/*.sv tb/*.sv flow/*.tcl flow/*.py constraints/*.sdc checks/*.tcl checks/*.py checks/*.sh checks/*.sv) \
    $(patsubst release2/%,%,$(wildcard release2/rtl/*.v release2/model/*.sv release2/tb/*.sv)) \
    $(patsubst grade160/%,%,$(G160_NEW))))

RTL := $(filter $(G160_DIR)/rtl/%.v,$(G160_COPIES))
FLOW_DIR := $(G160_DIR)/flow
CONSTRAINTS_DIR := $(G160_DIR)/constraints
CHECKS_SRC := $(G160_DIR)/checks
CHECKS_DIR := $(G160_DIR)/checks-work
SYNTH_DIR := $(G160_DIR)/synth
LAYOUT_ROOT := $(G160_DIR)
LAYOUT_DIR := $(G160_DIR)/$(REVISION)
SIGNOFF_CONFIG := signoff/fleurance-160.toml
PICTURE_PREFIX := doc/layout_2.0-160_

# Own checks and hand-off views
# The views' titles name the release.
EQUIV_FINAL := final-$(REVISION)-2.0-160
EQUIV_VIA := $(G160_DIR)/base/fleurance_scan.v
HANDOFF_DIR := handoff/2.0-160/$(REVISION)
HANDOFF_RETITLE = @sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release 2.0-160, /; 1s/make handoff REVISION=/make handoff RELEASE=2.0-160 REVISION=/' $@

# Apply the changes to a copy of release 2.0's sources
# Release 2.0's copy is brought up to date first; its stamp then stands for
# all of its inputs.
release-sources: $(G160_DIR)/sources.applied

$(G160_DIR)/sources.sha256: $(G160_PATCHES) $(G160_NEW) FORCE
	@$(MAKE) --no-print-directory RELEASE=2.0 release-sources
	$(call content_stamp,$(R2_DIR)/sources.sha256 $(G160_PATCHES) $(G160_NEW),RELEASE=2.0-160)

$(G160_DIR)/sources.applied: $(G160_DIR)/sources.sha256
	@rm -rf $(addprefix $(G160_DIR)/,$(G160_TREES))
	@for tree in $(G160_TREES); do cp -r $(R2_DIR)/$$tree $(G160_DIR)/$$tree || exit 1; done
	@for patch in $(G160_PATCHES); do \
	    echo "release 2.0-160: applying $$patch"; \
	    patch -s -p1 -d $(G160_DIR) < $$patch || exit 1; \
	done
	@for file in $(G160_NEW); do \
	    target=$(G160_DIR)/$${file#grade160/}; \
	    mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@touch $@

$(G160_COPIES): $(G160_DIR)/sources.applied ;

# Synthesized RTL for the sign-off's proofs, and the release 1.0 layout
# whose block edge the frozen check compares
POWER_TOML = signoff/power-160-$(REVISION).toml

signoff-run: $(SYNTH_DIR)/fleurance.v $(G160_DIR)/sources.applied build/$(REVISION)/9_final.def

build/$(REVISION)/9_final.def: build/$(REVISION)/9_final.odb ;

build/$(REVISION)/9_final.odb:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=$(REVISION) routed

# Feed points of the IR analysis, from the grade's own routed straps
signoff/power-160-$(REVISION).toml: $(G160_DIR)/$(REVISION)/9_final.odb signoff/power_sources.py
	python3 signoff/power_sources.py $(G160_DIR)/$(REVISION)/9_final.def $@

# Power and IR with the memory test as the workload, at 160 MHz
mbist-power: $(G160_DIR)/sources.applied signoff/power-160-$(REVISION).toml
	signoff run signoff/fleurance-160-mbist.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only bench,placement,power,ir,goals \
	    --out build/signoff/mbist-power-160-$(REVISION)

mbist-power-%:
	$(MAKE) --no-print-directory RELEASE=2.0-160 REVISION=$* mbist-power

# Earlier releases, rebuilt
# Each earlier release's routed DEF and GDS are built from this checkout and
# compared with the checksums of its release run.
RELEASE_SUMS := grade160/releases.sha256
EARLIER_VIEWS := $(foreach dir,build build/v1.1 build/v2.0,$(foreach rev,base shrink,$(dir)/$(rev)/9_final.def $(dir)/$(rev)/fleurance.gds))

releases-rebuilt:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=base build/base/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=shrink build/shrink/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.1 REVISION=base build/v1.1/base/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=1.1 REVISION=shrink build/v1.1/shrink/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=2.0 REVISION=base build/v2.0/base/fleurance.gds
	$(MAKE) --no-print-directory RELEASE=2.0 REVISION=shrink build/v2.0/shrink/fleurance.gds
	python3 checks/release_sums.py $(RELEASE_SUMS) $(EARLIER_VIEWS)

SIGNOFF_EXTRAS := mbist-power-base mbist-power-shrink releases-rebuilt

# Worst paths at every corner in both modes, for the run record
PATH_REPORTS = $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(check)-$(mode)-$(corner))))

# Outline of release 1.0
# Both revisions keep release 1.0's outline, so the utilization check holds
# the shrink to 48% without asking that it drop another row.
utilization-check: export OUTLINE_RELEASE := 1.0
