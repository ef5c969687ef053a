# Cells barred from repair

# The flow's floorplan and detailed-placement steps read no list of their own, so their
# repairs would otherwise move flops off the first Vt and take cells that have no scan twin.
set_dont_use $::env(DONT_USE_CELLS)
