# Release 2.2.1-160: release 2.2-160's netlist in a tall outline

# Folders and sources
# The tall revision takes release 2.2-160's sources and synthesized netlist
# as they are, copied to its own folder, with the changes of release221/ to
# the flow and checks. Synthesis itself stays in release 2.2-160's folder,
# and everything else that the revision builds goes to its own.
R22_DIR := build/v2.2-160
R221_DIR := build/v2.2.1-160
export BUILD_DIR := $(R221_DIR)
ifeq ($(origin REVISION),file)
REVISION := tall
endif
ifneq ($(REVISION),tall)
$(error release 2.2.1-160 has the tall revision alone, not '$(REVISION)')
endif

R221_TREES := flow checks constraints rtl model tb
R221_PATCHES := $(sort $(wildcard release221/*.patch))
R221_NEW := $(sort $(wildcard release221/flow/*.tcl))

RTL := $(addprefix $(R22_DIR)/,$(sort $(wildcard rtl/*.v) $(patsubst release2/%,%,$(wildcard release2/rtl/*.v)) \
    $(patsubst grade160/%,%,$(wildcard grade160/rtl/*.v)) $(patsubst release21/%,%,$(wildcard release21/rtl/*.v))))
SYNTH_DIR := $(R22_DIR)/synth
CONSTRAINTS_DIR := $(R22_DIR)/constraints
FLOW_DIR := $(R221_DIR)/flow
CHECKS_SRC := $(R221_DIR)/checks
CHECKS_DIR := $(R221_DIR)/checks-work
LAYOUT_ROOT := $(R221_DIR)
LAYOUT_DIR := $(R221_DIR)/tall
SIGNOFF_CONFIG := signoff/fleurance-2.2.1-160.toml
PICTURE_PREFIX := doc/layout_2.2.1-160_

# Layout stages
# The tall revision starts from its copy of the synthesized netlist, swaps
# and stitches its own scan chains, and writes its own scan netlist.
STAGES_tall := 1_floorplan 2_scan_replace 3_pdn 4_scan 5_placed
LAYOUT_START_tall := $(R221_DIR)/synth/fleurance.v
EQUIV_FINAL := final-tall-2.2.1-160
EQUIV_VIA := $(R221_DIR)/tall/fleurance_scan.v

# Apply the changes to a copy of release 2.2-160's sources
# The synthesized netlist is copied with its stamp, which names the RTL
# that it was made from.
release-sources: $(R221_DIR)/sources.applied $(R221_DIR)/synth/fleurance.v

$(R221_DIR)/synth/fleurance.v: $(SYNTH_DIR)/fleurance.v
	@mkdir -p $(@D)
	cp $(SYNTH_DIR)/inputs.sha256 $(@D)/inputs.sha256
	cp $< $@

$(R221_DIR)/sources.sha256: release221/release.mk $(R221_PATCHES) $(R221_NEW) FORCE
	@$(MAKE) --no-print-directory RELEASE=2.2-160 REVISION=base release-sources
	$(call content_stamp,$(R22_DIR)/sources.sha256 release221/release.mk $(R221_PATCHES) $(R221_NEW),RELEASE=2.2.1-160)

$(R221_DIR)/sources.applied: $(R221_DIR)/sources.sha256
	@rm -rf $(addprefix $(R221_DIR)/,$(R221_TREES))
	@for tree in $(R221_TREES); do mkdir -p $(R221_DIR) && cp -r $(R22_DIR)/$$tree $(R221_DIR)/$$tree || exit 1; done
	@for patch in $(R221_PATCHES); do \
	    echo "release 2.2.1-160: applying $$patch"; \
	    patch -s -p1 -d $(R221_DIR) < $$patch || exit 1; \
	done
	@for file in $(R221_NEW); do \
	    target=$(R221_DIR)/$${file#release221/}; \
	    mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@touch $@

$(RTL) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc: $(R221_DIR)/sources.applied ;
$(FLOW_DIR)/%: $(R221_DIR)/sources.applied ;
$(CHECKS_SRC)/%: $(R221_DIR)/sources.applied ;

# Outline
# Release 2.2-160's outline script gives the scan netlist's area from the
# synthesized netlist, and the floorplan sizes the tall core from it.
OUTLINE_AREA := $(R221_DIR)/outline/cell_area.txt
LAYOUT_EXTRA := $(OUTLINE_AREA) $(FLOW_DIR)/tall.tcl
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(OUTLINE_AREA): $(SYNTH_DIR)/fleurance.v $(FLOW_DIR)/settings.tcl release22/checks/outline_size.py release22/checks/area_breakdown.py
	@mkdir -p $(@D)
	python3 release22/checks/outline_size.py $(SYNTH_DIR)/fleurance.v --settings $(FLOW_DIR)/settings.tcl \
	    --lef $(STDCELL_LEF) $(MACRO_LEF) --out $@

# Hand-off views
# The committed views are LEF, six Liberty views, the pin list and both
# modes' constraints. The GDS, final netlist and extraction are built beside
# them and held by their sums in release221/handoff.sha256.
VIEW_RELEASE := 2.2.1-160
VIEW_DIR := $(R221_DIR)
include release22/views.mk

HANDOFF_SUMS := release221/handoff.sha256

handoff-sums: handoff
	python3 checks/release_sums.py $(HANDOFF_SUMS) $(addprefix $(HANDOFF_BUILT)/,$(VIEW_HELD))

# Sign-off inputs
# The frozen check starts from the copy of the synthesized netlist.
POWER_TOML = signoff/power-2.2.1-160-tall.toml

signoff-run: $(R221_DIR)/sources.applied $(R221_DIR)/synth/fleurance.v

# Feed points of the IR analysis, from the revision's own routed straps
signoff/power-2.2.1-160-tall.toml: $(VIEW_ROUTED) signoff/power_sources.py
	python3 signoff/power_sources.py $(LAYOUT_DIR)/9_final.def $@

# Power and IR with the memory test as the workload
mbist-power: release-sources signoff/power-2.2.1-160-tall.toml
	signoff run signoff/fleurance-2.2.1-160-mbist.toml -D revision=tall -j $(SIGNOFF_CORES) --only bench,placement,power,ir,goals \
	    --out build/signoff/mbist-power-2.2.1-160-tall

# Clock gate duty at the workload, on the revision's copy of the sources
GATE_DUTY_RELEASE := 2.2.1-160
GATE_DUTY_DESIGN := release221/design.json
GATE_DUTY_TABLE := release22/gate_duty.txt

# Period check on the revision's own copy of the constraints
PERIOD_SDC := $(R221_DIR)/constraints/func.sdc

# Earlier releases, rebuilt
# Each earlier release's routed DEF and GDS are built from this checkout and
# compared with the checksums of its release run. Release 2.1.1-160's views
# and release 2.2-160's committed views are built again and compared with the
# committed ones, and release 2.2-160's GDS, netlists and extractions with
# their sums.
EARLIER_RELEASES := 1.0 1.1 2.0 2.0-160 2.1-160 2.2-160
RELEASE_SUMS := release221/releases.sha256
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
	@for release in 2.1.1-160 2.2-160; do \
	    for rev in base shrink; do \
	        $(MAKE) --no-print-directory RELEASE=$$release REVISION=$$rev handoff || exit 1; \
	        for file in handoff/$$release/$$rev/*; do \
	            cmp $$file build/v$$release/$$rev/handoff/$$(basename $$file) || exit 1; \
	        done; \
	        echo "releases-rebuilt: release $$release's $$rev views equal the committed ones"; \
	    done; \
	done
	$(MAKE) --no-print-directory RELEASE=2.2-160 handoff-sums

# Function runs of the earlier releases
EARLIER_FUNCTION := signoff-function-1.0 signoff-function-1.1 signoff-function-2.0 signoff-function-2.0-160 \
    signoff-function-2.1-160 signoff-function-2.2-160 bench-lanes16-2.0 bench-lanes16-2.0-160 bench-lanes16-2.1-160 \
    bench-lanes16-2.2-160 units equiv-units-2.1-160 units-2.2-160

equiv-units-2.1-160:
	$(MAKE) --no-print-directory RELEASE=2.1-160 equiv-units

# Sign-off of the release
# The tall revision alone is signed off; the pin comparison holds between
# the base and shrink revisions of release 2.2-160.
SIGNOFF_REVISIONS := tall
SIGNOFF_PIN_COMPARE :=
SIGNOFF_EXTRAS := mbist-power gate-duty view-compare mbist-xcheck-final handoff-sums period-check \
    releases-rebuilt $(EARLIER_FUNCTION)

# Worst paths at every corner in both modes, for the run record
PATH_REPORTS = $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(check)-$(mode)-$(corner))))

# Floorplan check of the placed DEF as it stands
# The floorplan's fault moves pins in the DEF and checks it without remaking
# the layout.
floorplan-check-def:
	REVISION=$(REVISION) PLACED_DEF=$(PLACED_DEF) $(PNR) $(CHECKS_SRC)/floorplan_check.tcl

# Scan shift through the revision's own chains
scan-shift-tall: $(LAYOUT_DIR)/4_scan.odb
	$(SCAN_SHIFT) $(LAYOUT_DIR)/fleurance_scan.v --work $(CHECKS_DIR)/scan_shift

# Pin positions of the tall revision, for the integration notes, from the
# committed pin lists
pin-table:
	python3 release221/checks/pin_table.py --tall handoff/2.2.1-160/tall/fleurance_pins.txt \
	    --base handoff/2.2-160/base/fleurance_pins.txt --out doc/pins_2.2.1-160.rst
