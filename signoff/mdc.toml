include = "signoff/mdc.limits.toml"
design = "design.json"
