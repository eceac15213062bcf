# Barred cells for the repair after placement

# The database keeps no dont-use list, and the stock step sets none, so its repair took
# HB4xp67 delay cells: 187 in the lane and 40 at the top of run R22
set_dont_use $::env(DONT_USE_CELLS)
