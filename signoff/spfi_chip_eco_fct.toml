# Release 1.2: the FCT take bound in dll_tx, a functional ECO on release 1.1's
# routed database. Run it on the ECO's folder, after make has written the
# patched copy and its design file:
#   make -C eco/fct sources
#   signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct
include = ["signoff/spfi_chip_eco_fct.limits.toml", "signoff/spfi_chip_common.toml"]
design = "build/fct/design.json"
