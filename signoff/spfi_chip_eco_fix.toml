# Release 1.3: the host-in skid count, the link restart handshake and the scan
# enable's timing, a functional ECO on release 1.2's routed database. Run it on
# the ECO's folder, after make has written the patched copy and its design file:
#   make -C eco/fix sources
#   signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix
include = ["signoff/spfi_chip_eco_fix.limits.toml", "signoff/spfi_chip_common.toml"]
design = "build/fix/design.json"

# Release 1.2's routed database as make rebuilds it
# The ECO adds registers and gates, so the netlist, its logic and the base
# layers cannot hold. Signal wires change on Metal2 to Metal5 and their vias,
# and the new cells' pins are reached through Via1, which the check counts
# with Metal1. The top metals carry only the grid.
[frozen]
start = "build/fct/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_core.u_dll_tx.request_turn_sg13g2_dfrbpq_1_Q"]
reason = "the new request_turn register is a sink of the clk_core leaf clknet_5_20_0_clk_core_core_regs (6 sinks before, 7 after); the clock tree's cells and other sinks stay. The ECO's cells take the place of fillers, which placement does not count as start cells"

# The change needs 17 cells (eco/fix/fix_host.tcl, fix_link.tcl and
# fix_scan.tcl): two inverters around pad_valid_q, the request_turn flop with
# two gates for its turn, five for its next state and an antenna diode, four
# gates for the restart word's view of the state, and two delay cells ahead of
# the scan enable's tree. Its nets are the 32 that are new or gain or lose a
# pin, and 7 whose Metal1 or Metal2 lay over a new cell where the cell
# replaced fillers, which the router moved.
[[goal]]
figure = "cells_added"
max = 17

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
max = 39

# Modes, timed with this release's constraints: release 1.0's with the patch
# that times scan_en as a tester input in the capture mode
[[mode]]
name = "func"
sdc = ["build/fix/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fix/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/fix/src/constraints/capture.sdc"]

# The tester changes scan_en as it does its other inputs
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_8"
