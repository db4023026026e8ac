# Place-and-route options beyond OpenROAD's

# Bound the clock tree
# The tree builder spends skew on timing unless a limit bounds it, and aims its own slew
# at the register clock pins.
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
