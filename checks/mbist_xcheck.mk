# Memory test from an unknown state

# The bench plants its fault through the release's own macro model, and runs
# at the clk_core period of the release's design description.
MBIST_XCHECK = SIM_RUN='$(SIM_RUN)' python3 $(CHECKS_SRC)/mbist_xcheck.py
MBIST_XCHECK_SOURCES = $(CHECKS_SRC)/mbist_xcheck.py $(CHECKS_SRC)/mbist_xcheck_tb.sv
MBIST_XCHECK_MODEL = $(LAYOUT_ROOT)/tb/sram_macro_model.sv
MBIST_XCHECK_DESIGN_2.0 := release2/design.json
MBIST_XCHECK_DESIGN_2.0-160 := grade160/design.json
MBIST_XCHECK_DESIGN_2.1-160 := release21/design.json
MBIST_XCHECK_DESIGN_2.1.1-160 := release21/design.json
MBIST_XCHECK_DESIGN_2.2-160 := release22/design.json
MBIST_XCHECK_DESIGN_2.2.1-160 := release221/design.json
MBIST_XCHECK_DESIGN ?= $(MBIST_XCHECK_DESIGN_$(RELEASE))
MBIST_XCHECK_OPTIONS = --design '$(MBIST_XCHECK_DESIGN)' --model $(MBIST_XCHECK_MODEL)

.PHONY: mbist-xcheck-rtl mbist-xcheck-final

mbist-xcheck-rtl: $(RTL) $(MBIST_XCHECK_SOURCES)
	$(MBIST_XCHECK) --work $(CHECKS_DIR)/mbist_xcheck_rtl $(MBIST_XCHECK_OPTIONS) $(RTL)

# Run the final netlist beside the RTL and compare their figures
# The netlist is taken as it stands, so that a release that hands off its
# layouts unchanged runs without the layout flow.
mbist-xcheck-final: $(RTL) $(MBIST_XCHECK_SOURCES)
	$(MBIST_XCHECK) --work $(CHECKS_DIR)/mbist_xcheck_$(REVISION) $(MBIST_XCHECK_OPTIONS) \
	    $(addprefix --rtl ,$(RTL)) $(VIEWS)/fleurance.v
