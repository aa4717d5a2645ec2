# ============================================================================
# tile.toml : sign-off configuration of the superlane tile
# ============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"
