include = "signoff/ddc_lane.limits.toml"
design = "designs/ddc_lane.json"
