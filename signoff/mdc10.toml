include = ["signoff/mdc10.limits.toml", "signoff/mdc.common.toml", "signoff/mdc10.power.toml"]
name = "mdc10"
design = "mdc10/design.json"

[files]
synth = "build/mdc10/synth/mdc10.v"
def = "build/mdc10/final.def"
gds = "build/mdc10/mdc10.gds"
