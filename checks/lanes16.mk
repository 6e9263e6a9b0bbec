# Testbench at 16 lanes

LANES16_DIR ?= build/lanes16
LANES16_CONFIG ?= checks/fleurance_tb_lanes16.sv

.PHONY: bench-lanes16

# Run the bench with the top at 16 lanes
# The configuration sets the instance's LANES, so the bench and the RTL are
# compiled as they stand.
bench-lanes16:
	SIM_RUN='$(SIM_RUN)' python3 checks/bench_lanes16.py --work $(LANES16_DIR) --config $(LANES16_CONFIG) \
	    $(addprefix --library ,$(KIT_MODELS))
