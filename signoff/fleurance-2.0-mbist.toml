include = ["signoff/fleurance-2.0.toml"]

# The run keeps the name of the configuration it extends, and runs in a folder
# of its own.

# Power and IR during the memory test
# The workload is one full memory test of every macro with both backgrounds.
# The block's share of the IR budget is 18 mV per rail.
[power]
workload = "test=mbist_power"

[[goal]]
figure = "ir_drop_mv"
max = 18
