include = ["signoff/mdc.limits.toml", "signoff/mdc.common.toml", "signoff/mdc.power.toml"]
name = "mdc_spares"
design = "spares/design.json"

[files]
synth = "build/mdc_spares/synth/mdc.v"
def = "build/mdc_spares/final.def"
gds = "build/mdc_spares/mdc.gds"
