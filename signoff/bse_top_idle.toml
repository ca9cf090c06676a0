include = "signoff/bse_top.toml"
name = "bse_top_idle"

# Idle power of the whole design, each lane counted at the lane's idle power of the same
# corner (-D lane_report). The window is that of the lane's idle configuration.
[power]
workload = "+test=idle +seed=12"
from_ns = 2017000
to_ns = 4017000

# a third of Release 1.4's 50.255 mW at the slow corner (Idle power run)
[[goal]]
figure = "power_mw"
max = 16.75
