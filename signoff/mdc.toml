include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml", "signoff/mdc.power.toml"]
design = "design.json"

[files]
synth = "build/mdc/synth/mdc.v"
def = "build/mdc/final.def"
gds = "build/mdc/mdc.gds"
