include = "signoff/ddc_top.limits.toml"
design = "design.json"
