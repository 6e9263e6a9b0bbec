# Clock gate duty at the workload

GATE_DUTY_RELEASE ?= 2.1-160
GATE_DUTY_BUILD := build/v$(GATE_DUTY_RELEASE)
GATE_DUTY_DIR ?= $(GATE_DUTY_BUILD)/gate-duty
GATE_DUTY_DESIGN ?= release21/design.json
GATE_DUTY_TABLE ?= checks/gate_duty.txt
GATE_DUTY_NETLIST ?= $(GATE_DUTY_BUILD)/synth/fleurance.v

# The bench runs with its own macro model, as at 16 lanes.
GATE_DUTY_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(GATE_DUTY_BUILD)/tb/sram_macro_model.sv \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: gate-duty

# Run the workload with a probe bound into every clock gate
# The description's paths are moved into the release's folder, since the
# grade's description names its own. The release's synthesis is brought up
# to date first, so the flip-flop count reads a netlist of the same RTL.
gate-duty:
	$(MAKE) --no-print-directory RELEASE=$(GATE_DUTY_RELEASE) release-sources synth
	SIM_RUN='$(SIM_RUN)' python3 checks/gate_duty.py --work $(GATE_DUTY_DIR) --design $(GATE_DUTY_DESIGN) \
	    --build $(GATE_DUTY_BUILD) --netlist $(GATE_DUTY_NETLIST) --table $(GATE_DUTY_TABLE) \
	    $(addprefix --library ,$(GATE_DUTY_MODELS))
