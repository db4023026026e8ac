include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml", "signoff/mdc.power.toml"]
name = "mdc_eco2"
design = "eco2/design.json"

[files]
synth = "build/mdc_eco2/synth/mdc.v"
def = "build/mdc_eco2/final.def"
gds = "build/mdc_eco2/mdc.gds"

# Release 1.1's routed database is the start; only new and resized cells may move
[frozen]
start = "build/mdc_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The released gates that the ECO stage sweeps, as it lists them in function_eco.removed.txt
except = [
    "_078161_", "_078163_", "eco__078583_", "eco__083471_", "eco__084386_", "eco__087749_", "rebuffer2799", "rebuffer4604", "rebuffer4609", "rebuffer4647", "rebuffer5378", "rebuffer5383"
]
reason = "release 1.3 is a functional ECO on the routed database of release 1.1; the gates under except are eight inverters that copied a bank's free to the release decode and the lookup, whose loads all moved to the release decision, and four gates of the old ID version bit's read-back, which a new cone replaces"

# The change against the edit's prediction: the edit's counts times 1.204, release 1.1's bound
# for the buffers that repair adds and the neighbours that the router rips up (derivation in the
# ECO's run record)
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 72
