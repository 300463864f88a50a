include = ["signoff/spfi_chip.limits.toml", "signoff/spfi_chip_common.toml", "signoff/spfi_chip_modes.toml"]
design = "design.json"
