include = ["signoff/fleurance-160.limits.toml", "signoff/fleurance-160-power.limits.toml",
           "signoff/fleurance-2.2.1-160-tall.limits.toml", "signoff/power-2.2.1-160-tall.toml",
           "signoff/decks-$deck.toml"]
name = "fleurance-tall-2.2.1-160"
design = "release221/design.json"
related_clocks = [["clk_core", "cfg_clk"]]

[vars]
revision = "tall"
deck = "release"

[files]
synth = "build/v2.2.1-160/synth/fleurance.v"
def = "build/v2.2.1-160/tall/9_final.def"
gds = "build/v2.2.1-160/tall/fleurance.gds"

# Block ports of release 2.2-160
# The tall revision is a new outline with new edges, so only the ports are
# held, against release 2.2-160's synthesized netlist, which the revision
# reads as its own input. Pin places and their order follow the tall
# floorplan, and no other revision's layout is needed.
[frozen]
start = "build/v2.2.1-160/synth/fleurance.v"
keep = ["ports"]
reason = "the tall revision places release 2.2-160's netlist in a new outline whose pins stand on other edges by design, so the ports alone are held, against the synthesized netlist that the revision starts from"

# The block's share of the IR budget
# The chip keeps 18 mV per rail for the block beside the locked 3%, at the
# workload and during the memory test, whose run includes this file.
[[goal]]
figure = "ir_drop_mv"
max = 18

# A mapper whose antenna 2 gain takes the next channel's STTD bit
# The fault changes release 2.2-160's RTL, which the tall revision copies,
# so its bench must fail.
[[fault]]
name = "sttd_mask_one_early"
patch = "release22/faults/sttd_mask_one_early.patch"
build = "make RELEASE=2.2.1-160 release-sources"
fails = "bench"

# A data gate stuck open in the revision's own copy of the RTL
# The copy is brought up to date first, so that the check's own make finds
# nothing to copy again. Only the gates' duty check of the revision sees it.
[[fault]]
name = "data_gate_stuck_open"
needs = ["build/v2.2.1-160/rtl/slot_bank.v", "build/v2.2.1-160/synth/fleurance.v"]
build = "make RELEASE=2.2.1-160 release-sources synth && patch -s -p1 -i release221/faults/data_gate_stuck_open.patch"
command = "make RELEASE=2.2.1-160 gate-duty"
says = "above its maximum"

# A slow functional view written at the wrong corner
# The slow functional view is replaced by the typical one and compared alone
# with flat timing, which must find it optimistic.
[[fault]]
name = "view_at_wrong_corner"
needs = ["build/v2.2.1-160/tall/9_final.odb", "build/v2.2.1-160/tall/views/fleurance.v",
         "build/v2.2.1-160/tall/views/fleurance_slow.spef",
         "build/v2.2.1-160/tall/views/fleurance_func_slow.lib",
         "build/v2.2.1-160/tall/views/fleurance_func_typical.lib"]
build = "cp build/v2.2.1-160/tall/views/fleurance_func_typical.lib build/v2.2.1-160/tall/views/fleurance_func_slow.lib"
command = "make RELEASE=2.2.1-160 view-compare-func-slow"
says = "view compare: FAIL"

# Chip bus pins moved off the south edge
# The floorplan check holds the tall revision's edge table, and reads the
# placed DEF as the fault leaves it.
[[fault]]
name = "chip_pins_off_south"
needs = ["build/v2.2.1-160/tall/5_placed.def", "build/v2.2.1-160/tall/fleurance_scan.v"]
build = "python3 release221/faults/chip_pins_off_south.py build/v2.2.1-160/tall/5_placed.def"
command = "make RELEASE=2.2.1-160 floorplan-check-def"
says = "FAIL pin_sides"

# Hand-off views
# The committed LEF, six Liberty views, pin list and two SDC files must
# equal the ones that the run has just built. The GDS, netlist and
# extraction are built beside them but not committed. Their sums stand in
# release221/handoff.sha256, and make handoff-sums compares them. The
# pattern leaves out those compressed files.
[[rebuilt]]
committed = "handoff/2.2.1-160/tall/*"
built = "build/v2.2.1-160/tall/handoff/*[!z]"

[[mode]]
name = "func"
sdc = ["build/v2.2.1-160/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/v2.2.1-160/constraints/shift.sdc"]

# Macro model with planted faults
# The testbench plants the memory test's faults in the kit's behavioural
# array from inside this model, which wraps it, since a bench may not reach
# into the design. Without the plusarg sram_faults the model is the kit's.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/v2.2.1-160/tb/sram_macro_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for its scan twin and stitches eight chains by location, while the RTL ties the chain tails low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted and released through a three-stage reset_sync in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers so that the tester drives the flip-flops' resets directly, and it holds them high while it shifts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, clocked on cfg_clk low, where a scan chain passes from cfg_clk flip-flops to clk_core flip-flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "descriptor bits 3:0 are reserved in both channel types, and the registers ignore address bits 1:0"
