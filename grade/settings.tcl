# FLOORPLAN
# The outline and pins of release 1.1.
set fixed_die {238.788 198.990}
