# Fleurance-DCA build

include tools/tools.mk

# Kit and flow locations
# The machine sets both; the defaults are where its image puts them.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

REVISION ?= base
LANES ?= 32
RTL := $(sort $(wildcard rtl/*.v))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIGNOFF_CONFIG := signoff/fleurance.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SYNTH_DIR := build/synth
LAYOUT_ROOT := build
LAYOUT_DIR := $(LAYOUT_ROOT)/$(REVISION)
HANDOFF_DIR := handoff/$(REVISION)
HANDOFF_RETITLE :=
EQUIV_FINAL := final-$(REVISION)
EQUIV_VIA := build/base/fleurance_scan.v

FLOW_DIR := flow
CONSTRAINTS_DIR := constraints
CHECKS_SRC := checks
PICTURE_PREFIX := doc/layout_
SIGNOFF_EXTRAS :=
SIGNOFF_REVISIONS := base shrink
SIGNOFF_PIN_COMPARE := pin-compare
POWER_TOML = signoff/power-$(REVISION).toml
LAYOUT_KIND := full

# Release
# Release 1.0 is built from the sources at the top. Release 1.1 is a
# metal-only ECO of the routed 1.0 database (see eco/eco.mk), and release 2.0
# a new layout of sources that release2/ changes (see release2/release.mk).
# Release 2.0-160 is release 2.0's 160 MHz speed grade, a new layout of
# release 2.0's sources with the changes of grade160/ (see
# grade160/release.mk). Release 2.1-160 recovers the grade's power with
# clock gating and a leaner clock tree and repair (see release21/release.mk).
# Release 2.1.1-160 hands off release 2.1-160's layouts with timing views of
# both modes, compared with flat timing (see release211/release.mk). Release
# 2.2-160 recovers the grade's area and closes both revisions in outlines
# sized again from its smaller scan netlist (see release22/release.mk).
# Release 2.2.1-160 places release 2.2-160's netlist in a tall outline as a
# third revision, tall (see release221/release.mk). Each is built under
# build/vRELEASE. The newest release is the default.
RELEASES := 1.0 1.1 2.0 2.0-160 2.1-160 2.1.1-160 2.2-160 2.2.1-160
RELEASE ?= 2.2.1-160
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error RELEASE must be one of $(RELEASES), not '$(RELEASE)')
endif

# Release 1.0 builds under build/ itself, also when a later release's make
# calls it with its own folder in the environment.
ifeq ($(RELEASE),1.0)
export BUILD_DIR := build
endif
ifeq ($(RELEASE),1.1)
include eco/eco.mk
endif
ifeq ($(RELEASE),2.0)
include release2/release.mk
endif
ifeq ($(RELEASE),2.0-160)
include grade160/release.mk
endif
ifeq ($(RELEASE),2.1-160)
include release21/release.mk
endif
ifeq ($(RELEASE),2.1.1-160)
include release211/release.mk
endif
ifeq ($(RELEASE),2.2-160)
include release22/release.mk
endif
ifeq ($(RELEASE),2.2.1-160)
include release221/release.mk
endif

.DELETE_ON_ERROR:
.PHONY: all lint synth layout routed views handoff handoff-install picture path-report signoff signoff-run signoff-full-deck signoff-revision clock-check utilization-check topmetal2-check pin-compare equiv-final equiv equiv-synth early floorplan-check signoff-function release-sources ci FORCE

all: layout

# Content stamps
# A stamp holds the sums of a step's inputs and its command line, and is
# rewritten only when these change. Each step's output depends on its stamp
# alone, so a step reruns when its inputs change content, not date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "make: new inputs for $@"; fi
endef

FORCE:

# RTL lint
# The kit's models only declare the cells that the wrappers use, so their own
# warnings are switched off by file.
lint: build/lint/passed

build/lint/inputs.sha256: $(RTL) FORCE
	$(call content_stamp,$(RTL),$(LINT) LANES=$(LANES))

build/lint/passed: build/lint/inputs.sha256
	@test -n "$(RTL)" || { echo "lint: no RTL in rtl/" >&2; exit 1; }
	@echo "lint: $(words $(RTL)) RTL files at LANES=$(LANES)"
	@printf '%s\n' '`verilator_config' 'lint_off -file "*/libs.ref/*"' > build/lint/kit.vlt
	$(LINT) --top-module fleurance -GLANES=$(LANES) build/lint/kit.vlt $(RTL) $(addprefix -v ,$(KIT_MODELS))
	@touch $@

# Synthesis
synth: $(SYNTH_DIR)/fleurance.v

$(SYNTH_DIR)/inputs.sha256: $(RTL) $(CONSTRAINTS_DIR)/func.sdc $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(RTL) $(CONSTRAINTS_DIR)/func.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) LANES=$(LANES))

$(SYNTH_DIR)/fleurance.v: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/" >&2; exit 1; }
	@echo "synth: $(words $(RTL)) RTL files at LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) $(CONSTRAINTS_DIR)/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(SYNTH_DIR)/synth.log >&2; echo "synth: failed" >&2; exit 1; }
	@$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# Layout stages
# Each stage runs one script of flow/, which reads the database of the stage
# before it and writes build/REVISION/STAGE.odb with a DEF beside it. The base
# revision starts from the synthesized netlist and writes the scan netlist,
# from which the shrink revision starts. Every stage also depends on the
# common flow files and the constraints, and on the files that a release
# adds to them (LAYOUT_EXTRA).
STAGES_base := 1_floorplan 2_scan_replace 3_pdn 4_scan 5_placed
STAGES_shrink := 1_floorplan 3_pdn 5_placed
STAGES_late := 6_cts 7_route 8_eco 9_final
SCRIPT_1_floorplan := $(FLOW_DIR)/floorplan.tcl
SCRIPT_2_scan_replace := $(FLOW_DIR)/scan_replace.tcl
SCRIPT_3_pdn := $(FLOW_DIR)/pdn.tcl
SCRIPT_4_scan := $(FLOW_DIR)/scan_stitch.tcl
SCRIPT_5_placed := $(FLOW_DIR)/place.tcl
SCRIPT_6_cts := $(FLOW_DIR)/cts.tcl
SCRIPT_7_route := $(FLOW_DIR)/route.tcl
SCRIPT_8_eco := $(FLOW_DIR)/eco.tcl
SCRIPT_9_final := $(FLOW_DIR)/finish.tcl
LAYOUT_START_base := $(SYNTH_DIR)/fleurance.v
LAYOUT_START_shrink := $(LAYOUT_ROOT)/base/fleurance_scan.v
LAYOUT_EXTRA ?=
LAYOUT_SHARED := $(addprefix $(FLOW_DIR)/,settings.tcl netlist.tcl regions.tcl spares.tcl) \
    $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(LAYOUT_EXTRA)
LAYOUT_STAGES := $(STAGES_$(REVISION))
LATE_SHARED := $(FLOW_DIR)/scenes.tcl tools/hooks/cts.tcl
LAYOUT_FINAL := $(LAYOUT_DIR)/$(lastword $(LAYOUT_STAGES)).odb
PLACED_DEF := $(LAYOUT_DIR)/$(lastword $(LAYOUT_STAGES)).def
PLACED_NETLIST := $(LAYOUT_DIR)/$(lastword $(LAYOUT_STAGES)).v

define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(SCRIPT_$(1)) $(2) $(LAYOUT_SHARED) FORCE
	$$(call content_stamp,$(SCRIPT_$(1)) $(2) $(LAYOUT_SHARED),$$(PNR) $$(PNR_VERSION) REVISION=$(REVISION))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@echo "layout: $(1) of the $(REVISION) revision, log in $(LAYOUT_DIR)/$(1).log"
	@REVISION=$(REVISION) $$(call PNR_LOGGED,$(LAYOUT_DIR)/$(1).log,$(SCRIPT_$(1))) > /dev/null 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1).log >&2; echo "layout: $(1) failed" >&2; exit 1; }
	@test -s $$@ || { echo "layout: $(1) wrote no $$@" >&2; exit 1; }
endef

ifeq ($(LAYOUT_KIND),full)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(if $(previous),$(LAYOUT_DIR)/$(previous).odb,$(LAYOUT_START_$(REVISION)))))$(eval previous := $(stage)))
$(foreach stage,$(STAGES_late),$(eval $(call layout_stage,$(stage),$(LAYOUT_DIR)/$(previous).odb $(LATE_SHARED)))$(eval previous := $(stage)))
else
$(foreach stage,$(ECO_STAGES),$(eval SCRIPT_$(stage) := $(ECO_SCRIPT_$(stage))))
$(foreach stage,$(ECO_STAGES),$(eval $(call layout_stage,$(stage),$(if $(previous),$(LAYOUT_DIR)/$(previous).odb,$(ECO_START)) $(LATE_SHARED) $(ECO_SHARED)))$(eval previous := $(stage)))
endif

ifeq ($(LAYOUT_KIND)-$(REVISION),full-shrink)
$(LAYOUT_START_shrink):
	$(MAKE) --no-print-directory RELEASE=$(RELEASE) REVISION=base $(LAYOUT_ROOT)/base/4_scan.odb
endif

layout: $(LAYOUT_FINAL)

# Open tools
KLAYOUT := QT_QPA_PLATFORM=offscreen klayout -zz
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
GDS_MERGE = $(KLAYOUT) -r $(FLOW_DIR)/gds_merge.py

# Routed layout and hand-off views
# Each corner's Liberty is written in a session of its own, so that no view
# takes another corner's clock-to-output.
VIEWS := $(LAYOUT_DIR)/views
CORNERS := slow typical fast
ROUTED := $(LAYOUT_DIR)/9_final.odb
GDS := $(LAYOUT_DIR)/fleurance.gds

$(VIEWS)/fleurance_%.lib: $(ROUTED) $(FLOW_DIR)/liberty.tcl
	@echo "views: Liberty at the $* corner of the $(REVISION) revision"
	@CORNER=$* REVISION=$(REVISION) $(call PNR_LOGGED,$(LAYOUT_DIR)/liberty_$*.log,$(FLOW_DIR)/liberty.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/liberty_$*.log >&2; echo "views: Liberty $* failed" >&2; exit 1; }

$(GDS): $(ROUTED) $(FLOW_DIR)/gds_merge.py
	@echo "views: GDS of the $(REVISION) revision"
	$(GDS_MERGE) -rd def_file=$(LAYOUT_DIR)/9_final.def -rd gds_file=$@

routed: $(ROUTED)

# Committed hand-off views
# make handoff writes each view with its title under build/REVISION/handoff,
# and make handoff-install copies them to handoff/REVISION for a release. The
# sign-off's rebuilt check compares the two.
HANDOFF_VIEWS ?= fleurance.lef fleurance_slow.lib fleurance_typical.lib fleurance_fast.lib fleurance_pins.txt
HANDOFF_BUILT ?= $(LAYOUT_DIR)/handoff

$(VIEWS)/fleurance.lef $(VIEWS)/fleurance_pins.txt: $(ROUTED)
	@test -s $@ || { echo "views: the final stage wrote no $@" >&2; exit 1; }

$(HANDOFF_BUILT)/%: $(VIEWS)/% $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(@D)
	@tclsh $(FLOW_DIR)/handoff.tcl $(REVISION) $< $@
	$(HANDOFF_RETITLE)

handoff: $(addprefix $(HANDOFF_BUILT)/,$(HANDOFF_VIEWS))

handoff-install: handoff
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(HANDOFF_BUILT)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/

# Small picture of the routed layout for the README
picture: $(ROUTED) $(FLOW_DIR)/picture.tcl
	REVISION=$(REVISION) STAGE=9_final WIDTH=720 IMAGE=$(PICTURE_PREFIX)$(REVISION).png $(OPENROAD) $(FLOW_DIR)/picture.tcl

views: $(GDS) $(foreach corner,$(CORNERS),$(VIEWS)/fleurance_$(corner).lib)

# Equivalence with the RTL
equiv-synth: build/equiv/synth.passed

equiv: build/equiv/placed-$(REVISION).passed

build/equiv/synth.sha256: $(SYNTH_DIR)/fleurance.v $(RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(call content_stamp,$(SYNTH_DIR)/fleurance.v $(RTL) tools/equiv.sh tools/equiv.yaml,$(EQUIV_VERSION) LANES=$(LANES))

build/equiv/synth.passed: build/equiv/synth.sha256
	@rm -f $@
	$(EQUIV) synth $(SYNTH_DIR)/fleurance.v $(SYNTH_DIR)/stages $(LANES) $(RTL)
	@touch $@

build/equiv/placed-$(REVISION).sha256: $(LAYOUT_FINAL) $(SYNTH_DIR)/fleurance.v $(RTL) tools/equiv.sh tools/equiv.yaml tools/equiv_netlists.yaml FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(SYNTH_DIR)/fleurance.v $(RTL) tools/equiv.sh tools/equiv.yaml tools/equiv_netlists.yaml,$(EQUIV_VERSION) LANES=$(LANES))

build/equiv/placed-$(REVISION).passed: build/equiv/placed-$(REVISION).sha256
	@rm -f $@
	$(EQUIV) placed-$(REVISION) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(LANES) --via $(SYNTH_DIR)/fleurance.v $(RTL)
	@touch $@

equiv-final: build/equiv/$(EQUIV_FINAL).passed

build/equiv/$(EQUIV_FINAL).passed: $(ROUTED) $(EQUIV_VIA) tools/equiv.sh tools/equiv.yaml tools/equiv_netlists.yaml
	@rm -f $@
	$(EQUIV) $(EQUIV_FINAL) $(VIEWS)/fleurance.v $(SYNTH_DIR)/stages $(LANES) $(addprefix --via ,$(EQUIV_VIA)) $(RTL)
	@touch $@

# Own checks of the routed layout
# The clock check runs in every mode at every corner, utilization on the
# placed and the routed layout.
clock-check: $(ROUTED)
	@for mode in func shift; do for corner in $(CORNERS); do \
	    echo "clock check: $$mode at $$corner"; \
	    CORNER=$$corner MODE=$$mode REVISION=$(REVISION) $(PNR) $(CHECKS_SRC)/clock_check.tcl || exit 1; \
	done; done

utilization-check: $(ROUTED)
	UTILIZATION_STAGE=placed REVISION=$(REVISION) $(PNR) $(CHECKS_SRC)/utilization.tcl
	UTILIZATION_STAGE=routed REVISION=$(REVISION) $(PNR) $(CHECKS_SRC)/utilization.tcl

# Worst paths and the worst endpoint of each class, for the run records
PATH_REPORTS ?= setup-func-slow hold-shift-fast hold-func-fast

path-report: $(foreach report,$(PATH_REPORTS),$(LAYOUT_DIR)/reports/paths-$(report).txt)

$(LAYOUT_DIR)/reports/paths-%.txt: $(ROUTED) $(VIEWS)/fleurance_slow.lib $(VIEWS)/fleurance_fast.lib $(FLOW_DIR)/path_report.tcl
	@mkdir -p $(@D)
	@echo "path report: $* of the $(REVISION) revision"
	@set -- $(subst -, ,$*); CHECK=$$1 MODE=$$2 CORNER=$$3 REVISION=$(REVISION) \
	    $(PNR) $(FLOW_DIR)/path_report.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log >&2; echo "path report: $* failed" >&2; exit 1; }
	@sed -n '/^Startpoint:/,$$p' $@.log > $@
	@grep -A6 '^class ' $@

topmetal2-check: $(GDS)
	$(KLAYOUT) -r checks/topmetal2_check.py -rd gds_file=$(GDS)

pin-compare:
	$(MAKE) --no-print-directory RELEASE=$(RELEASE) REVISION=base views
	$(MAKE) --no-print-directory RELEASE=$(RELEASE) REVISION=shrink views
	tclsh checks/pin_compare.tcl $(LAYOUT_ROOT)/base/views/fleurance_pins.txt $(LAYOUT_ROOT)/shrink/views/fleurance_pins.txt

# Sign-off of one revision
# The command empties its folder on every run; --only runs go to their own.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff-run: views handoff $(POWER_TOML)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Full design rule deck of one revision
# The kit's extra rules run on one core and take about half an hour, so the
# everyday runs leave them out as the release does.
signoff-full-deck: $(GDS)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -D deck=full -j $(SIGNOFF_CORES) --only drc --out build/signoff/full-deck-$(REVISION)

# Feed points of the IR analysis, from the routed supply straps
# A metal-only release keeps the supply grid of 1.0, so the points always
# come from the 1.0 layout.
signoff/power-$(REVISION).toml: build/$(REVISION)/9_final.odb signoff/power_sources.py
	python3 signoff/power_sources.py build/$(REVISION)/9_final.def $@

SIGNOFF_SCRIPTS := clock-check utilization-check topmetal2-check equiv-final scan-shift-final xcheck-final path-report

signoff-revision:
	@passed=0; failed=0; \
	for check in views $(SIGNOFF_SCRIPTS) signoff-run; do \
	    echo "signoff: $$check of the $(REVISION) revision"; \
	    if $(MAKE) --no-print-directory REVISION=$(REVISION) $$check; then \
	        passed=$$((passed + 1)); echo "signoff: PASS $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "signoff: FAIL $$check"; \
	    fi; \
	done; \
	echo "$(REVISION): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both revisions, then the pin comparison between them
# A release may sign off other revisions, and add checks of its own after
# these.
signoff:
	@status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory RELEASE=$(RELEASE) REVISION=$$revision signoff-revision || status=1; \
	done; \
	for check in $(SIGNOFF_PIN_COMPARE); do \
	    $(MAKE) --no-print-directory RELEASE=$(RELEASE) $$check || status=1; \
	done; \
	for extra in $(SIGNOFF_EXTRAS); do \
	    echo "signoff: $$extra of release $(RELEASE)"; \
	    if $(MAKE) --no-print-directory RELEASE=$(RELEASE) $$extra; then \
	        echo "signoff: PASS $$extra"; \
	    else \
	        status=1; echo "signoff: FAIL $$extra"; \
	    fi; \
	done; \
	exit $$status

# Early sign-off of the placed layout
early: $(LAYOUT_FINAL)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) --early $(PLACED_DEF)

# Floorplan and scan targets
floorplan-check: $(LAYOUT_FINAL)
	REVISION=$(REVISION) PLACED_DEF=$(PLACED_DEF) $(PNR) $(CHECKS_SRC)/floorplan_check.tcl

# Bench and design description
# The goals are left to make signoff, since the outline's die area is measured
# only on a layout.
signoff-function: release-sources
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) --only lock,design,bench,coverage,mutants --out build/signoff/function-$(RELEASE)

signoff-function-%:
	$(MAKE) --no-print-directory RELEASE=$* signoff-function

ifeq ($(RELEASE),1.0)
release-sources:
endif

# Continuous integration
# Every check runs even after one has failed, and the last line counts them.
# CI runs release 2.2-160's function sign-off, unit benches, lane bench, gate
# duty, synthesis and placed base layout with their checks, the tall
# revision's placed layout with its checks and scan shift, release 1.0's
# lane bench and every release's period check. The earlier releases' function
# runs, whose sources the release run holds by checksum, run in the release
# run (make signoff).
CI_RELEASE := 2.2-160
CI_CHECKS := signoff-function-2.2-160 bench-lanes16 bench-lanes16-2.2-160 units-2.2-160 gate-duty \
    period-check mbist-xcheck-rtl \
    synth layout equiv early floorplan-check xcheck scan-shift sram-map \
    tall-layout tall-equiv tall-early tall-floorplan-check tall-scan-shift-tall

# Steps of the tall revision of release 2.2.1-160
tall-%:
	$(MAKE) --no-print-directory RELEASE=2.2.1-160 REVISION=tall $*

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for check in $(CI_CHECKS); do \
	    echo "ci: $$check"; \
	    if $(MAKE) --no-print-directory RELEASE=$(CI_RELEASE) $$check; then \
	        passed=$$((passed + 1)); echo "ci: PASS $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: FAIL $$check"; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include checks/checks.mk
include checks/lanes16.mk
include checks/units.mk
include checks/gate_duty.mk
include checks/mbist_xcheck.mk
include checks/period_check.mk
include release22/checks/units.mk
