# Functional constraints with a slew limit on clock paths
source constraints/mdc_func.sdc

# Clock-tree slew
set_max_transition -clock_path 60 [all_clocks]
