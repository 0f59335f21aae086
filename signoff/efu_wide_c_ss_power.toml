# ------------------------------------------------------------------
# efu_wide_c_ss_power.toml : wide-table derivative's stepping C power check at SS
# ------------------------------------------------------------------

# Leakage is quoted at SS (0.63 V, 100 C) as well as at the sign-off
# corner. Only the power check is run from this file.
include = "signoff/efu_wide_c.toml"

[power]
corner = "SS"
