include = "signoff/bse_top_eco_status.toml"

# Idle power of the released top, each lane counted at the lane's idle power of the same
# corner. The window is that of the lane's idle configuration.
[power]
workload = "+test=idle +seed=12"
from_ns = 2017000
to_ns = 4017000
