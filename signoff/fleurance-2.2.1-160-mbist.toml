include = ["signoff/fleurance-2.2.1-160.toml"]

# The run keeps the name of the configuration it extends, and runs in a folder
# of its own.

# Power and IR during the memory test
# The window is the test's first pass, in which macro 0 takes an access in
# every cycle. The 18 mV goal comes with the configuration that this one
# extends.
[power]
workload = "+test=mbist_power"
from_ns = "mbist_window_from_ns"
to_ns = "mbist_window_to_ns"
