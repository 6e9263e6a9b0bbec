# Scan and reset checks

include tools/sim.mk

CHECKS_DIR ?= build/checks
SCAN_NETLIST := $(LAYOUT_ROOT)/base/fleurance_scan.v
SCAN_SHIFT = SIM_RUN='$(SIM_RUN)' python3 $(CHECKS_SRC)/scan_shift.py
XCHECK = SIM_RUN='$(SIM_RUN)' $(CHECKS_SRC)/reset_xcheck.sh

.PHONY: scan-shift scan-shift-final xcheck xcheck-rtl xcheck-synth xcheck-final

# Scan shift through every chain
# The scan netlist comes from the base revision, whichever revision is built.
scan-shift:
	@$(MAKE) --no-print-directory RELEASE=$(RELEASE) REVISION=base $(LAYOUT_ROOT)/base/4_scan.odb
	$(SCAN_SHIFT) $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_shift

scan-shift-final: $(ROUTED)
	$(SCAN_SHIFT) $(VIEWS)/fleurance.v --work $(CHECKS_DIR)/scan_shift_$(REVISION)

# Outputs after reset from an unknown state
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(RTL)
	$(XCHECK) $(CHECKS_DIR)/xcheck_rtl $(RTL)

xcheck-synth: $(SYNTH_DIR)/fleurance.v
	$(XCHECK) $(CHECKS_DIR)/xcheck_synth $(SYNTH_DIR)/fleurance.v

xcheck-final: $(ROUTED)
	$(XCHECK) $(CHECKS_DIR)/xcheck_$(REVISION) $(VIEWS)/fleurance.v

# Slot-buffer macro's cell map and the memory test's checkerboard
# The map is read from the kit's netlist and layout of the macro.
SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: sram-map

sram-map:
	$(KLAYOUT) -r checks/sram_map.py -rd cdl=$(KIT)/sg13g2_sram/cdl/$(SRAM_NAME).cdl \
	    -rd gds=$(KIT)/sg13g2_sram/gds/$(SRAM_NAME).gds -rd out=$(CHECKS_DIR)/sram_map
