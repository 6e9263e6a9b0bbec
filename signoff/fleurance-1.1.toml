include = ["signoff/fleurance.limits.toml", "signoff/fleurance-$revision.limits.toml",
           "signoff/power-$revision.toml", "signoff/decks-$deck.toml"]
name = "fleurance-$revision-1.1"
design = "eco/design.json"
related_clocks = [["clk_core", "cfg_clk"]]

[vars]
revision = "base"
deck = "release"

[files]
synth = "build/v1.1/synth/fleurance.v"
def = "build/v1.1/$revision/9_final.def"
gds = "build/v1.1/$revision/fleurance.gds"

# Metal-only change of release 1.0
# Release 1.1 is the routed release 1.0 database with spare gates rewired.
# The cells, the clock tree and the base layers stay, and of the metal masks
# only Metal1 to Metal5 and their vias may change: the layers above, which
# hold the supply straps, stay as they are.
[frozen]
start = "build/$revision/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only change of release 1.0, so a chip keeps its base masks and its top metal"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the ECO plan routes again: 10 for ERR_DESC and 8 for ID, each
# count being the existing nets that gain or lose a pin, the new nets and
# the two tie nets that the spare gates leave.
[[goal]]
figure = "nets_rerouted"
max = 18

# Release 1.0 behaviour
# The intake drops a descriptor taken while the core is stopped without a
# count, and ID bits 15:8 read 0. The bench must fail on it.
[[fault]]
name = "release_1_0"
build = "cp rtl/desc_intake.v rtl/cfg_regs.v build/v1.1/rtl/"
fails = "bench"

# Hand-off views
# The committed LEF, Liberty and pin list of each revision must equal the ones
# that the run has just built.
[[rebuilt]]
committed = "handoff/1.1/$revision/*"
built = "build/v1.1/$revision/handoff/*"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
