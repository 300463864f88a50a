# Release 1.2: the FCT take bound in dll_tx, a functional ECO on release 1.1's
# routed database. Run it on the ECO's folder, after make has written the
# patched copy and its design file:
#   make -C eco/fct sources
#   signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct
include = ["signoff/spfi_chip_eco_fct.limits.toml", "signoff/spfi_chip_common.toml", "signoff/spfi_chip_modes.toml"]
design = "build/fct/design.json"

# Release 1.1's routed database as make rebuilds it
# The ECO adds a register and gates, so the netlist, its logic and the base
# layers cannot hold. Signal wires change on Metal2 to Metal5 and their vias,
# and the new cells' pins are reached through Via1, which the check counts
# with Metal1. The top metals carry only the grid.
[frozen]
start = "build/eco/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_core.u_dll_tx.fct_owed_sg13g2_dfrbpq_1_Q"]
reason = "the new fct_owed register is a sink of the clk_core leaf clknet_leaf_85_clk_core_core_regs (6 sinks before, 7 after); the clock tree's cells and other sinks stay. The ECO's 16 cells take the place of 36 fillers beside dll_tx's output register, which placement does not count as start cells"

# The change needs one register and 15 gates (eco/fct/fct_eco.tcl): the
# owed flag and its next state (4), force (1), the five terms of the output
# word's logic as it sees them (7, the ACK select term twice for its 14 loads),
# and the pending ACK and NACK (4). Its nets are the 16 new ones, the 18 that
# gain or lose a pin, and 12 whose Metal1 or Metal2 lay over a new cell where
# the cell replaced fillers. eco/fct/fct_route.py holds every other wire.
[[goal]]
figure = "cells_added"
max = 16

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
max = 46
