include = ["signoff/fleurance-160.limits.toml", "signoff/fleurance-160-power.limits.toml",
           "signoff/fleurance-2.2-160-$revision.limits.toml", "signoff/power-2.2-160-$revision.toml",
           "signoff/decks-$deck.toml"]
name = "fleurance-$revision-2.2-160"
design = "release22/design.json"
related_clocks = [["clk_core", "cfg_clk"]]

[vars]
revision = "base"
deck = "release"

[files]
synth = "build/v2.2-160/synth/fleurance.v"
def = "build/v2.2-160/$revision/9_final.def"
gds = "build/v2.2-160/$revision/fleurance.gds"

# Block edge of release 1.0
# Release 2.2-160 sizes both outlines again from its smaller scan netlist, so
# the outline and the pins' places move by design; the chip keeps the
# block's ports and the order of its pins along each edge.
[frozen]
start = "build/$revision/9_final.def"
keep = ["ports", "pin_order"]
reason = "release 2.2-160 gives back area in a smaller outline sized from its own scan netlist, so the outline and the pins' places move by design, while the ports and the order of the pins along each edge stay release 1.0's"

# The block's share of the IR budget
# The chip keeps 18 mV per rail for the block beside the locked 3%, at the
# workload and during the memory test, whose run includes this file.
[[goal]]
figure = "ir_drop_mv"
max = 18

# A mapper whose antenna 2 gain takes the next channel's STTD bit
# The single STTD register that replaces the sixteen copies is bypassed, so
# the antenna 2 gain of a channel is masked by the STTD bit of the channel
# behind it. The bench must fail on it.
[[fault]]
name = "sttd_mask_one_early"
patch = "release22/faults/sttd_mask_one_early.patch"
build = "make RELEASE=2.2-160 release-sources"
fails = "bench"

# A data gate stuck open
# The bank's data register then loads on every clock as in release 2.0-160.
# Function, equivalence and the bench are unchanged, so only the gates' duty
# check of this release's netlist sees it.
[[fault]]
name = "data_gate_stuck_open"
patch = "release21/faults/data_gate_stuck_open.patch"
build = "make RELEASE=2.2-160 release-sources"
command = "make RELEASE=2.2-160 gate-duty"
says = "above its maximum"

# A slow functional view written at the wrong corner
# The base revision's slow functional view is replaced by its typical one,
# as if the typical corner had been loaded, and that view alone is compared
# with flat timing. Its clock-to-output arcs read faster than the slow
# netlist, so the comparison must find the view optimistic.
[[fault]]
name = "view_at_wrong_corner"
needs = ["build/v2.2-160/base/9_final.odb", "build/v2.2-160/base/views/fleurance.v",
         "build/v2.2-160/base/views/fleurance_slow.spef",
         "build/v2.2-160/base/views/fleurance_func_slow.lib",
         "build/v2.2-160/base/views/fleurance_func_typical.lib"]
build = "cp build/v2.2-160/base/views/fleurance_func_typical.lib build/v2.2-160/base/views/fleurance_func_slow.lib"
command = "make RELEASE=2.2-160 REVISION=base view-compare-func-slow"
says = "view compare: FAIL"

# Hand-off views
# The committed LEF, six Liberty views, pin list and two SDC files of each
# revision must equal the ones that the run has just built. The GDS, netlist
# and extraction are built beside them but not committed. Their sums stand in
# release22/handoff.sha256, and make handoff-sums compares them. The pattern
# leaves out those compressed files.
[[rebuilt]]
committed = "handoff/2.2-160/$revision/*"
built = "build/v2.2-160/$revision/handoff/*[!z]"

[[mode]]
name = "func"
sdc = ["build/v2.2-160/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/v2.2-160/constraints/shift.sdc"]

# Macro model with planted faults
# The testbench plants the memory test's faults in the kit's behavioural
# array from inside this model, which wraps it, since a bench may not reach
# into the design. Without the plusarg sram_faults the model is the kit's.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/v2.2-160/tb/sram_macro_model.sv",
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
