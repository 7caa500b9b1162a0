# ============================================================================
# no_clock.sdc
# Bad case: the clock taken away, every register unclocked
# ============================================================================

delete_clock [all_clocks]
