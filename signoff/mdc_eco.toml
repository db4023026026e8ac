include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml"]
name = "mdc_eco"
design = "eco/design.json"

[files]
synth = "build/mdc_eco/synth/mdc.v"
def = "build/mdc_eco/final.def"
gds = "build/mdc_eco/mdc.gds"
