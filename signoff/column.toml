# ============================================================================
# column.toml : sign-off configuration of the ICU column
# ============================================================================

include = "signoff/column.limits.toml"
design  = "design.json"
