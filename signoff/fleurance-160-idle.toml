include = ["signoff/fleurance-160.toml"]

# Power with no cell in flight, release 2.0-160
# The registers run writes and reads every register and sends no cell, so
# clk_core runs with the core idle. The figure goes into the run record of
# release 2.1-160 as the figure before its changes.
[power]
workload = "+test=registers"
