# Barred cells

# The floorplan step repairs timing before it reads the barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)
