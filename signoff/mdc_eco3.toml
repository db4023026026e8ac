include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml", "signoff/mdc.power.toml"]
name = "mdc_eco3"
design = "eco3/design.json"

[files]
synth = "build/mdc_eco3/synth/mdc.v"
def = "build/mdc_eco3/final.def"
gds = "build/mdc_eco3/mdc.gds"

# Release 1.4's routed database is the start; the change is in metal only
[frozen]
start = "build/mdc_spares/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.5 is a change in metal only on release 1.4's layout: it uses spare cells and the identifier's tie cells in place, adds, removes, resizes and moves no cell, and rewires on M1 to M4 and, where a changed net crosses the sensor corridor, on M5 and V4, so the masks from V5 up stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit's prediction before routing: its new nets and the nets that gain or lose pins (derivation
# in the run record)
[[goal]]
figure = "nets_rerouted"
max = 40
