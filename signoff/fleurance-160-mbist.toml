include = ["signoff/fleurance-160.toml"]

# The run keeps the name of the configuration it extends, and runs in a folder
# of its own.

# Power and IR during the memory test
# The workload is one full memory test of every macro with both backgrounds,
# and the power is taken over its first pass, where macro 0 takes an access
# in every cycle: an average over the whole test would spread each macro's
# accesses over all ten. The block's share of the IR budget, 18 mV per
# rail, is a goal of the configuration that this one extends.
[power]
workload = "+test=mbist_power"
from_ns = "mbist_window_from_ns"
to_ns = "mbist_window_to_ns"
