include = "signoff/draytonite.limits.toml"
design = "design.json"
