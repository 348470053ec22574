# ----------------------------------------------------------------------------
# tso_b0_shift.sdc
# Scan shift mode constraints of revision B0
# ----------------------------------------------------------------------------

# Revision A0's shift constraints, with the hold uncertainty and the
# net transition limit of B0 set over them. Read from the project's root.
source constraints/tso_shift.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Clock nets share the 110 ps limit of every other net.
set_max_transition 110 [current_design]
