# ============================================================================
# anole_ren_eco.sdc
# Second stepping margins, read after each mode's constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Aging and fast-corner skew of the second stepping take hold uncertainty
# from 5 to 10 ps. Setup keeps the base's 32 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 75 [current_design]
set_max_transition 75 -clock_path [all_clocks]
