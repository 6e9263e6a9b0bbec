# Release 2.1-160: power recovery of the 160 MHz grade

# Folders and sources
# The release's sources are those of release 2.0-160, as make
# RELEASE=2.0-160 release-sources applies them under build/v2.0-160, with the
# changes of release21/ applied to a copy in the release's own folder.
G160_DIR := build/v2.0-160
R21_DIR := build/v2.1-160
export BUILD_DIR := $(R21_DIR)
R21_TREES := rtl model tb flow constraints checks
R21_PATCHES := $(sort $(wildcard release21/*.patch))
R21_NEW := $(sort $(wildcard release21/rtl/*.v release21/flow/*.tcl release21/checks/*.py release21/checks/*.sv))

R21_COPIES := $(addprefix $(R21_DIR)/,$(sort \
    $(wildcard rtl/*.v model/*.sv tb/*.sv flow/*.tcl flow/*.py constraints/*.sdc checks/*.tcl checks/*.py checks/*.sh checks/*.sv) \
    $(patsubst release2/%,%,$(wildcard release2/rtl/*.v release2/model/*.sv release2/tb/*.sv)) \
    $(patsubst grade160/%,%,$(wildcard grade160/rtl/*.v grade160/flow/*.tcl)) \
    $(patsubst release21/%,%,$(R21_NEW))))

RTL := $(filter $(R21_DIR)/rtl/%.v,$(R21_COPIES))
FLOW_DIR := $(R21_DIR)/flow
CONSTRAINTS_DIR := $(R21_DIR)/constraints
CHECKS_SRC := $(R21_DIR)/checks
CHECKS_DIR := $(R21_DIR)/checks-work
SYNTH_DIR := $(R21_DIR)/synth
LAYOUT_ROOT := $(R21_DIR)
LAYOUT_DIR := $(R21_DIR)/$(REVISION)
SIGNOFF_CONFIG := signoff/fleurance-2.1-160.toml
PICTURE_PREFIX := doc/layout_2.1-160_

# Own checks and hand-off views
# The views' titles name the release.
EQUIV_FINAL := final-$(REVISION)-2.1-160
EQUIV_VIA := $(R21_DIR)/base/fleurance_scan.v
HANDOFF_DIR := handoff/2.1-160/$(REVISION)
HANDOFF_RETITLE = @sed -i '1s/$(REVISION) revision, /$(REVISION) revision, release 2.1-160, /; 1s/make handoff REVISION=/make handoff RELEASE=2.1-160 REVISION=/' $@

# Apply the changes to a copy of release 2.0-160's sources
# Release 2.0-160's copy is brought up to date first; its stamp then stands
# for all of its inputs.
release-sources: $(R21_DIR)/sources.applied

$(R21_DIR)/sources.sha256: $(R21_PATCHES) $(R21_NEW) FORCE
	@$(MAKE) --no-print-directory RELEASE=2.0-160 release-sources
	$(call content_stamp,$(G160_DIR)/sources.sha256 $(R21_PATCHES) $(R21_NEW),RELEASE=2.1-160)

$(R21_DIR)/sources.applied: $(R21_DIR)/sources.sha256
	@rm -rf $(addprefix $(R21_DIR)/,$(R21_TREES))
	@for tree in $(R21_TREES); do cp -r $(G160_DIR)/$$tree $(R21_DIR)/$$tree || exit 1; done
	@for patch in $(R21_PATCHES); do \
	    echo "release 2.1-160: applying $$patch"; \
	    patch -s -p1 -d $(R21_DIR) < $$patch || exit 1; \
	done
	@for file in $(R21_NEW); do \
	    target=$(R21_DIR)/$${file#release21/}; \
	    mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@touch $@

$(R21_COPIES): $(R21_DIR)/sources.applied ;

# Synthesized RTL for the sign-off's proofs, and the release 1.0 layout
# whose block edge the frozen check compares
POWER_TOML = signoff/power-2.1-160-$(REVISION).toml

signoff-run: $(SYNTH_DIR)/fleurance.v $(R21_DIR)/sources.applied build/$(REVISION)/9_final.def

build/$(REVISION)/9_final.def: build/$(REVISION)/9_final.odb ;

build/$(REVISION)/9_final.odb:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=$(REVISION) routed

# Feed points of the IR analysis, from the release's own routed straps
signoff/power-2.1-160-$(REVISION).toml: $(R21_DIR)/$(REVISION)/9_final.odb signoff/power_sources.py
	python3 signoff/power_sources.py $(R21_DIR)/$(REVISION)/9_final.def $@

# Power and IR with the memory test as the workload
mbist-power: $(R21_DIR)/sources.applied signoff/power-2.1-160-$(REVISION).toml
	signoff run signoff/fleurance-2.1-160-mbist.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only bench,placement,power,ir,goals \
	    --out build/signoff/mbist-power-2.1-160-$(REVISION)

mbist-power-%:
	$(MAKE) --no-print-directory RELEASE=2.1-160 REVISION=$* mbist-power

# Power with no cell in flight
# The registers run processes no cell, so its power is that of the core
# clock running with the core idle. It is a figure of the run record.
idle-power: $(R21_DIR)/sources.applied signoff/power-2.1-160-$(REVISION).toml
	signoff run signoff/fleurance-2.1-160-idle.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only power \
	    --out build/signoff/idle-power-2.1-160-$(REVISION)

# Earlier releases, rebuilt
# Each earlier release's routed DEF and GDS are built from this checkout and
# compared with the checksums of its release run.
EARLIER_RELEASES := 1.0 1.1 2.0 2.0-160
RELEASE_SUMS := release21/releases.sha256
release_folder = $(if $(filter 1.0,$(1)),build,build/v$(1))
EARLIER_VIEWS = $(foreach release,$(EARLIER_RELEASES),$(foreach rev,base shrink,\
    $(call release_folder,$(release))/$(rev)/9_final.def $(call release_folder,$(release))/$(rev)/fleurance.gds))

releases-rebuilt:
	@for release in $(EARLIER_RELEASES); do \
	    folder=build/v$$release; [ $$release = 1.0 ] && folder=build; \
	    for rev in base shrink; do \
	        $(MAKE) --no-print-directory RELEASE=$$release REVISION=$$rev $$folder/$$rev/fleurance.gds || exit 1; \
	    done; \
	done
	python3 checks/release_sums.py $(RELEASE_SUMS) $(EARLIER_VIEWS)

SIGNOFF_EXTRAS := mbist-power-base mbist-power-shrink releases-rebuilt

# Worst paths at every corner in both modes, for the run record
PATH_REPORTS = $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(check)-$(mode)-$(corner))))

# Outline of release 1.0
# Both revisions keep release 1.0's outline, so the utilization check holds
# the shrink to 48% without asking that it drop another row.
utilization-check: export OUTLINE_RELEASE := 1.0

# Units gated on their own load conditions, proved equal to release 2.0-160's
# The proof runs in the resolved build folder, as the checker asks.
R21_PROVED_UNITS := mbist error_counter cfg_regs desc_intake cell_sequencer

equiv-units: $(R21_DIR)/sources.applied
	@mkdir -p $(R21_DIR)/equiv-units
	@for unit in $(R21_PROVED_UNITS); do \
	    $(EQUIV_UNIT) $$unit $(G160_DIR)/rtl $(R21_DIR)/rtl $$(cd $(R21_DIR)/equiv-units && pwd -P) || exit 1; \
	done

# Setup and hold slack at every clock gate's enable, for the run record
# The sign-off times each enable as a clock gating check; this report lists
# them by gate.
gate-slack: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/views/fleurance_slow.lib
	@mkdir -p $(LAYOUT_DIR)/reports
	REVISION=$(REVISION) CORNER=slow MODE=func $(PNR) $(FLOW_DIR)/gate_slack.tcl > $(LAYOUT_DIR)/reports/gate_slack.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/gate_slack.log >&2; exit 1; }
	@sed -n '/^gate_slack: /,$$p' $(LAYOUT_DIR)/reports/gate_slack.log > $(LAYOUT_DIR)/reports/gate_slack.txt
	@head -25 $(LAYOUT_DIR)/reports/gate_slack.txt
