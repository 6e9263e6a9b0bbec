# Release 2.2-160: area recovery of the 160 MHz grade

# Folders and sources
# The release's sources are those of release 2.1-160, as make
# RELEASE=2.1-160 release-sources applies them under build/v2.1-160, with the
# changes of release22/ applied to a copy in the release's own folder. Every
# rule and variable of this file aims at that folder, so that each figure of
# the release is measured on its own netlist and layouts.
R21_DIR := build/v2.1-160
R22_DIR := build/v2.2-160
export BUILD_DIR := $(R22_DIR)
R22_TREES := rtl model tb flow constraints checks
R22_PATCHES := $(sort $(wildcard release22/*.patch))
R22_NEW := $(sort $(wildcard release22/flow/*.tcl))

R22_COPIES := $(addprefix $(R22_DIR)/,$(sort \
    $(wildcard rtl/*.v model/*.sv tb/*.sv flow/*.tcl flow/*.py constraints/*.sdc checks/*.tcl checks/*.py checks/*.sh checks/*.sv) \
    $(patsubst release2/%,%,$(wildcard release2/rtl/*.v release2/model/*.sv release2/tb/*.sv)) \
    $(patsubst grade160/%,%,$(wildcard grade160/rtl/*.v grade160/flow/*.tcl)) \
    $(patsubst release21/%,%,$(wildcard release21/rtl/*.v release21/flow/*.tcl release21/checks/*.py release21/checks/*.sv)) \
    $(patsubst release22/%,%,$(R22_NEW))))

RTL := $(filter $(R22_DIR)/rtl/%.v,$(R22_COPIES))
FLOW_DIR := $(R22_DIR)/flow
CONSTRAINTS_DIR := $(R22_DIR)/constraints
CHECKS_SRC := $(R22_DIR)/checks
CHECKS_DIR := $(R22_DIR)/checks-work
SYNTH_DIR := $(R22_DIR)/synth
LAYOUT_ROOT := $(R22_DIR)
LAYOUT_DIR := $(R22_DIR)/$(REVISION)
SIGNOFF_CONFIG := signoff/fleurance-2.2-160.toml
PICTURE_PREFIX := doc/layout_2.2-160_

# Own checks' names
EQUIV_FINAL := final-$(REVISION)-2.2-160
EQUIV_VIA := $(R22_DIR)/base/fleurance_scan.v

# Apply the changes to a copy of release 2.1-160's sources
# Release 2.1-160's copy is brought up to date first; its stamp then stands
# for all of its inputs.
release-sources: $(R22_DIR)/sources.applied

$(R22_DIR)/sources.sha256: $(R22_PATCHES) $(R22_NEW) FORCE
	@$(MAKE) --no-print-directory RELEASE=2.1-160 release-sources
	$(call content_stamp,$(R21_DIR)/sources.sha256 $(R22_PATCHES) $(R22_NEW),RELEASE=2.2-160)

$(R22_DIR)/sources.applied: $(R22_DIR)/sources.sha256
	@rm -rf $(addprefix $(R22_DIR)/,$(R22_TREES))
	@for tree in $(R22_TREES); do cp -r $(R21_DIR)/$$tree $(R22_DIR)/$$tree || exit 1; done
	@for patch in $(R22_PATCHES); do \
	    echo "release 2.2-160: applying $$patch"; \
	    patch -s -p1 -d $(R22_DIR) < $$patch || exit 1; \
	done
	@for file in $(R22_NEW); do \
	    target=$(R22_DIR)/$${file#release22/}; \
	    mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@touch $@

$(R22_COPIES): $(R22_DIR)/sources.applied ;

# Outline
# The floorplan sizes both outlines from the scan netlist's area, estimated
# from the synthesized netlist with the cells that scan adds, since the scan
# netlist itself is written after the floorplan. The utilization check then
# measures the real scan netlist: the base at 43 to 44%, the shrink at 48% or
# less with no further row possible.
OUTLINE_AREA := $(R22_DIR)/outline/cell_area.txt
LAYOUT_EXTRA := $(OUTLINE_AREA)
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(OUTLINE_AREA): $(SYNTH_DIR)/fleurance.v $(FLOW_DIR)/settings.tcl release22/checks/outline_size.py release22/checks/area_breakdown.py
	@mkdir -p $(@D)
	python3 release22/checks/outline_size.py $(SYNTH_DIR)/fleurance.v --settings $(FLOW_DIR)/settings.tcl \
	    --lef $(STDCELL_LEF) $(MACRO_LEF) --out $@

# Hand-off views
VIEW_RELEASE := 2.2-160
VIEW_DIR := $(R22_DIR)
include release22/views.mk

# Sign-off inputs
# The frozen check compares the block's ports and pin order with release
# 1.0's routed DEF.
POWER_TOML = signoff/power-2.2-160-$(REVISION).toml

signoff-run: $(SYNTH_DIR)/fleurance.v $(R22_DIR)/sources.applied build/$(REVISION)/9_final.def

build/$(REVISION)/9_final.def: build/$(REVISION)/9_final.odb ;

build/$(REVISION)/9_final.odb:
	$(MAKE) --no-print-directory RELEASE=1.0 REVISION=$(REVISION) routed

# Feed points of the IR analysis, from the release's own routed straps
signoff/power-2.2-160-$(REVISION).toml: $(R22_DIR)/$(REVISION)/9_final.odb signoff/power_sources.py
	python3 signoff/power_sources.py $(R22_DIR)/$(REVISION)/9_final.def $@

# Power and IR with the memory test as the workload
mbist-power: $(R22_DIR)/sources.applied signoff/power-2.2-160-$(REVISION).toml
	signoff run signoff/fleurance-2.2-160-mbist.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only bench,placement,power,ir,goals \
	    --out build/signoff/mbist-power-2.2-160-$(REVISION)

mbist-power-%:
	$(MAKE) --no-print-directory RELEASE=2.2-160 REVISION=$* mbist-power

# Power with no cell in flight, a figure of the run record
idle-power: $(R22_DIR)/sources.applied signoff/power-2.2-160-$(REVISION).toml
	signoff run signoff/fleurance-2.2-160-idle.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only power \
	    --out build/signoff/idle-power-2.2-160-$(REVISION)

# Memory test from an unknown state on both final netlists
mbist-xcheck-final-%:
	$(MAKE) --no-print-directory RELEASE=2.2-160 REVISION=$* mbist-xcheck-final

# Clock gate duty at the workload, on this release's netlist and table
GATE_DUTY_RELEASE := 2.2-160
GATE_DUTY_DESIGN := release22/design.json
GATE_DUTY_TABLE := release22/gate_duty.txt

# Routed standard-cell area against the scan netlist's fall
# Against release 2.1-160 (run r26's figures), the routed area of a revision
# must fall by at least 90% of the scan netlist's fall, so that cells that
# synthesis drops and the layout's repair puts back count as no saving.
ROUTED_AREA_REFERENCE := release22/area_reference.txt

routed-area: $(VIEW_ROUTED)
	python3 release22/checks/routed_area.py --revision $(REVISION) --reference $(ROUTED_AREA_REFERENCE) \
	    --scan $(R22_DIR)/base/fleurance_scan.v --routed $(LAYOUT_DIR)/9_final.def \
	    --lef $(STDCELL_LEF) $(MACRO_LEF)

routed-area-%:
	$(MAKE) --no-print-directory RELEASE=2.2-160 REVISION=$* routed-area

# Area by unit and cell class, and setup slack by unit at placement
# For the run records: the scan netlist with each unit's worst setup slack at
# placement (slow corner, functional mode, ideal clocks), and the routed
# layout, of this release or, with AREA_FOLDER=build/v2.1-160, of release
# 2.1-160. Both use this release's scripts, whose constraints are release
# 2.1-160's.
AREA_FOLDER ?= $(R22_DIR)
AREA_DIR = $(AREA_FOLDER)/$(REVISION)/area

area-breakdown: $(R22_DIR)/sources.applied
	@test -s $(AREA_FOLDER)/$(REVISION)/9_final.odb || { echo "area breakdown: no routed layout in $(AREA_FOLDER)/$(REVISION)"; exit 1; }
	@mkdir -p $(AREA_DIR)
	BUILD_DIR=$(AREA_FOLDER) REVISION=$(REVISION) SLACK_OUT=$(AREA_DIR)/placed_slack.txt \
	    $(call PNR_LOGGED,$(AREA_DIR)/placed_slack.log,$(FLOW_DIR)/unit_slack.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(AREA_DIR)/placed_slack.log >&2; exit 1; }
	python3 release22/checks/area_breakdown.py $(AREA_FOLDER)/base/fleurance_scan.v --lef $(STDCELL_LEF) $(MACRO_LEF) \
	    --slack $(AREA_DIR)/placed_slack.txt --title "scan netlist of $(AREA_FOLDER), slack of the $(REVISION) revision at placement" \
	    --csv $(AREA_DIR)/scan.csv | tee $(AREA_DIR)/scan.txt
	python3 release22/checks/area_breakdown.py $(AREA_FOLDER)/$(REVISION)/views/fleurance.v --lef $(STDCELL_LEF) $(MACRO_LEF) \
	    --title "routed $(REVISION) revision of $(AREA_FOLDER)" --csv $(AREA_DIR)/routed.csv | tee $(AREA_DIR)/routed.txt

# Earlier releases, rebuilt
# Each earlier release's routed DEF and GDS are built from this checkout and
# compared with the checksums of its release run; release 2.1.1-160's
# hand-off views, which come from release 2.1-160's layouts, are built again
# and compared with the committed ones.
EARLIER_RELEASES := 1.0 1.1 2.0 2.0-160 2.1-160
RELEASE_SUMS := release22/releases.sha256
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
	@for rev in base shrink; do \
	    $(MAKE) --no-print-directory RELEASE=2.1.1-160 REVISION=$$rev handoff || exit 1; \
	    for file in handoff/2.1.1-160/$$rev/*; do \
	        cmp $$file build/v2.1.1-160/$$rev/handoff/$$(basename $$file) || exit 1; \
	    done; \
	    echo "releases-rebuilt: release 2.1.1-160's $$rev views equal the committed ones"; \
	done

# Layout files held by their sums
# Both revisions' GDS, final netlist and extraction are built again and
# compared with the sums of the files that the release first committed,
# which run r34 rebuilt byte for byte. Later releases' runs call this target
# too.
HANDOFF_SUMS := release22/handoff.sha256
HANDOFF_HELD_BUILT := $(foreach rev,base shrink,$(addprefix $(R22_DIR)/$(rev)/handoff/,$(VIEW_HELD)))

handoff-sums:
	@for rev in base shrink; do \
	    $(MAKE) --no-print-directory RELEASE=2.2-160 REVISION=$$rev handoff || exit 1; \
	done
	python3 checks/release_sums.py $(HANDOFF_SUMS) $(HANDOFF_HELD_BUILT)

# Function runs of the earlier releases
# Their sources are held by the checksums above, so their bench, coverage and
# mutant runs, lane benches and unit checks run in the release run, not in CI.
EARLIER_FUNCTION := signoff-function-1.0 signoff-function-1.1 signoff-function-2.0 signoff-function-2.0-160 \
    signoff-function-2.1-160 bench-lanes16-2.0 bench-lanes16-2.0-160 bench-lanes16-2.1-160 units equiv-units-2.1-160

equiv-units-2.1-160:
	$(MAKE) --no-print-directory RELEASE=2.1-160 equiv-units

SIGNOFF_EXTRAS := routed-area-base routed-area-shrink mbist-power-base mbist-power-shrink gate-duty \
    view-compare-base view-compare-shrink mbist-xcheck-final-base mbist-xcheck-final-shrink \
    period-check releases-rebuilt handoff-sums $(EARLIER_FUNCTION)

# Worst paths at every corner in both modes, for the run record
PATH_REPORTS = $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(check)-$(mode)-$(corner))))

# Setup and hold slack at every clock gate's enable, for the run record
gate-slack: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/views/fleurance_slow.lib
	@mkdir -p $(LAYOUT_DIR)/reports
	REVISION=$(REVISION) CORNER=slow MODE=func $(PNR) $(FLOW_DIR)/gate_slack.tcl > $(LAYOUT_DIR)/reports/gate_slack.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/gate_slack.log >&2; exit 1; }
	@sed -n '/^gate_slack: /,$$p' $(LAYOUT_DIR)/reports/gate_slack.log > $(LAYOUT_DIR)/reports/gate_slack.txt
	@head -25 $(LAYOUT_DIR)/reports/gate_slack.txt

# Pin positions of release 2.1-160 and release 2.2-160, for the integration
# notes, from the committed pin lists
pin-table:
	python3 release22/checks/pin_table.py \
	    --before handoff/2.1.1-160/base/fleurance_pins.txt handoff/2.1.1-160/shrink/fleurance_pins.txt \
	    --after handoff/2.2-160/base/fleurance_pins.txt handoff/2.2-160/shrink/fleurance_pins.txt \
	    --names 2.1-160 2.2-160 --out doc/pins_2.2-160.rst
