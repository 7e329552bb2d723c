# ---------------------------------------------------------------------------
# coverage.toml
# Slice code that no input can reach
# ---------------------------------------------------------------------------

# ===========================================================================
# Lookup
# ===========================================================================

# A request is taken, its victim chosen and its service decided in three
# registered steps, so the earliest answer comes two cycles after the take.
# By then the miss has left the compare state for the request state, and no
# miss is ever served in the cycle in which it first asks.
[[coverage.exclude]]
module = "vfu_probe"
text   = ["state <= request_served ? ALLOCATED : REQUEST;"]
reason = "the allocator answers a request two cycles after taking it, so a miss in the compare state is never served at once"
