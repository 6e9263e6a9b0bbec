include = ["signoff/fleurance-2.2-160.toml"]

# Power with no cell in flight
# The registers run writes and reads every register and sends no cell, so
# clk_core runs with the core idle. The figure goes into the run record.
[power]
workload = "+test=registers"
