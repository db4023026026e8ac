include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml", "signoff/mdc.power.toml"]
name = "mdc_eco"
design = "eco/design.json"

[files]
synth = "build/mdc_eco/synth/mdc.v"
def = "build/mdc_eco/final.def"
gds = "build/mdc_eco/mdc.gds"

# Release 1.0's routed database is the start; only new and resized cells may move
[frozen]
start = "build/mdc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The released gates that the ECO stage sweeps, as it lists them in function_eco.removed.txt
except = [
    "_060873_", "_060875_", "_060878_", "_060880_", "_071594_", "_071596_", "_071597_", "_071601_",
    "_071602_", "_071603_", "_071604_", "_071605_", "_071606_", "_071607_", "_071608_", "_071609_",
    "_071610_", "_071612_", "_071613_", "_071614_", "_071615_", "_071616_", "_071617_", "_071618_",
    "_071619_", "_071620_", "_071621_", "_071622_", "_071623_", "_071624_", "_071625_", "_071626_",
    "_071627_", "_071628_", "_071629_", "_071630_", "_072817_", "_072902_", "_072903_", "_073375_",
    "_078346_", "_079047_", "_079782_", "_079783_", "_079784_", "_079785_", "_079786_", "_079787_",
    "_079788_", "_079789_", "_079790_", "_079791_", "_079792_", "_079793_", "_084598_", "_084599_",
    "_084600_", "rebuffer151", "rebuffer5198"
]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0; the gates under except fed only the old read data of the register bridge and are removed with it"

# The change against the patch's synthesis: its prediction times 1.204, the placed cells of
# release 1.0 for each synthesized cell (derivation in the ECO's run record)
[[goal]]
figure = "cells_added"
max = 215

[[goal]]
figure = "cells_removed"
max = 65

[[goal]]
figure = "nets_rerouted"
max = 449
