# Afyon-CABAC top level at full load
include = "signoff/afyon_cabac.toml"

# No sign-off verdict uses this configuration. It gives the power over the
# window of the workload in which all eight lanes are loaded.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
