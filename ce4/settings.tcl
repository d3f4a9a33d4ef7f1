# Eldfell-CE4 layout settings, over release 1.1's

set top eldfell_ce4
set threads 8

# Constraints of release 1.2
set func_sdc build/ce4/src/constraints/func.sdc
set shift_sdc build/ce4/src/constraints/shift.sdc

# Floorplan
set core_width 292.032
set core_height 194.940


# Recovery
# Sign-off read the pass-through inputs' hold 9.2 ps below the flow at the
# fast corner on release 1.1's final layout, so their guard is the 6 ps
# register guard plus that spread.
set pass_hold_guard 15.2
