include = "signoff/wte.limits.toml"
