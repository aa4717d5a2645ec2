# ============================================================================
# column_route.tcl : routing settings of the column that name the router
# ============================================================================

# The repair at global route also buffers nets into and over the tiles
# against what switching neighbours might do to them, which no limit of the
# column asks for. On the first route it added 61,434 buffers and
# overflowed every layer, so those cures are off. The setting is kept in
# the database for the later stages.
set_signoff_parts -noise_cures 0

# Both leaf nets of a tile pair are routed to one length, within 1 um, so
# that the two tiles see the same wire from their leaf buffers.
for {set pair 0} {$pair < 4} {incr pair} {
    set_net_routing -match_length 1 [list clock_tile_[expr {2 * $pair}] clock_tile_[expr {2 * $pair + 1}]]
}
