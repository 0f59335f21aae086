# ------------------------------------------------------------------
# efu_wide_ss_power.toml : derivative's power check at the slow corner
# ------------------------------------------------------------------

# Leakage is quoted at SS (0.63 V, 100 C) as well as at the sign-off
# corner. Only the power check is run from this file.
include = "signoff/efu_wide.toml"

[power]
corner = "SS"
