# Afyon-CABAC lane partition at full load
include = "signoff/cabac_lane.toml"

# No sign-off verdict uses this configuration. It gives the power over the
# window of the workload in which all eight lanes are loaded.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
