# Testbench at 16 lanes

LANES16_DIR ?= build/lanes16
LANES16_CONFIG ?= checks/fleurance_tb_lanes16.sv

# Release 2.0's bench at 16 lanes uses its own macro model, which plants the
# memory test's faults, in place of the kit's macro wrapper. The 160 MHz
# grade runs the same bench at its own clock.
LANES16_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    build/v$*/tb/sram_macro_model.sv \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LANES16_DESIGN_2.0 := release2/design.json
LANES16_DESIGN_2.0-160 := grade160/design.json
LANES16_DESIGN_2.1-160 := release21/design.json
LANES16_DESIGN_2.2-160 := release22/design.json

.PHONY: bench-lanes16 bench-lanes16-2.0 bench-lanes16-2.0-160 bench-lanes16-2.1-160 bench-lanes16-2.2-160

# Run the bench with the top at 16 lanes
# The configuration sets the instance's LANES, so the bench and the RTL are
# compiled as they stand.
bench-lanes16:
	SIM_RUN='$(SIM_RUN)' python3 checks/bench_lanes16.py --work $(LANES16_DIR) --config $(LANES16_CONFIG) \
	    $(addprefix --library ,$(KIT_MODELS))

# The same for release 2.0, its grade and releases 2.1-160 and 2.2-160, with the memory test and its
# planted faults, at the clock of the release's design description
bench-lanes16-2.0 bench-lanes16-2.0-160 bench-lanes16-2.1-160 bench-lanes16-2.2-160: bench-lanes16-%:
	$(MAKE) --no-print-directory RELEASE=$* release-sources
	SIM_RUN='$(SIM_RUN)' python3 checks/bench_lanes16.py --work $(LANES16_DIR)-$* --config $(LANES16_CONFIG) \
	    --design $(LANES16_DESIGN_$*) --run 'registers=+test=registers' --run 'mbist=+test=mbist +sram_faults' \
	    $(addprefix --library ,$(LANES16_MODELS))
