# Release 1.1: the antenna ECO on release 1.0's routed database, judged with
# every setting of spfi_chip. Run it on the ECO's folder:
#   signoff run signoff/spfi_chip_eco.toml -D result=build/eco
# spfi_chip's [vars] name release 1.0's folder, which only -D can replace,
# and frozen then fails, because the start would be the final layout itself.
include = ["signoff/spfi_chip_eco.limits.toml", "signoff/spfi_chip.toml"]

# Release 1.0's routed database as make rebuilds it with the frozen flow
[frozen]
start = "build/flow/7_eco.odb"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only antenna repair: four nets that reached their drivers through Metal5 now join them lower, three by Metal3 jogs in place of Metal5 hops and one by a Metal3 and Metal2 link to its driver, so Metal2 to Metal5 and their vias change and every other layer is held"

# Metal only, on exactly the nets that the strict antenna deck marks on release 1.0
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
