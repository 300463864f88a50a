include = ["signoff/spfi_chip.limits.toml", "signoff/spfi_chip_common.toml"]
design = "design.json"
