# the flow's floorplan and post-placement repairs set no cell limits of their own
set_dont_use $::env(DONT_USE_CELLS)
