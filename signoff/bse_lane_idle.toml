include = "signoff/bse_lane.toml"
name = "bse_lane_idle"

# Idle power: the idle run's two milliseconds after the last record, in which the next window
# fills and STATUS is polled once. The window is the schedule's (model case generator, power
# window of test idle) from the bench's start of play at about 308 ns.
[power]
workload = "+test=idle +seed=12"
from_ns = 2017000
to_ns = 4017000
