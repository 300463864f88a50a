Physical flow
=============

The flow takes ``spfi_chip`` from RTL to GDS with Yosys, OpenROAD and KLayout.
Each stage is one script in flow/ that reads the previous checkpoint and writes
its own into the result folder (build/flow unless ``RESULT_DIR`` names
another). The settings of every stage are in flow/settings.tcl, and
flow/Makefile runs the stages. A stage is redone when the content of its inputs
changes: each has a stamp file with the sha256 of its scripts, settings, views
and previous checkpoint, rewritten only when a hash differs. Note that
settings.tcl is an input of every stage, so a change there reruns the flow from
synthesis.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - what it does
   * - ``synth``
     - synth.tcl
     - 1_synth.v, 1_synth_cells.rpt
     - read_slang of design.json's files, flat mapping to the slow-corner cells,
       tie cells, no latches
   * - ``floorplan``
     - floorplan.tcl
     - 2_1_floorplan.odb
     - die and core, pad ring, SRAM rows, PHY, tracks, rows
   * - ``scan``
     - scan.tcl
     - 2_2_scan.odb
     - scan flops and the scan-out muxes
   * - ``pdn``
     - pdn.tcl
     - 2_3_pdn.odb
     - core ring, straps, SRAM grid, PHY supplies
   * - ``place``
     - place.tcl, scan_stitch.tcl
     - 3_place.odb, .def, .png and reports
     - PHY keep-out, host band fence, fixed PHY interface registers, global
       placement, chain stitching, repair, legalization, timing and congestion
       reports
   * - ``cts``
     - cts.tcl
     - 4_cts.odb and reports
     - clock trees, the SDC read again with every clock propagated, setup and
       hold repair at the slow and fast corners
   * - ``grt``
     - grt.tcl
     - 5_1_grt.odb and reports
     - global route (fails on overflow), repair on its parasitics, antenna
       diodes
   * - ``route``
     - route.tcl
     - 5_2_route.odb and reports
     - decap, detailed route, antenna repair rounds
   * - ``final``
     - final.tcl
     - 6_final.odb, .def, .v, .sdc, SPEF at each corner, timing reports
     - filler cells, final database and netlist, extraction, timing on the
       extracted parasitics
   * - ``gds``
     - gds.tcl, gds.py
     - 6_final.gds
     - DEF streamed with the cells' GDS, the kit's seal ring and top-metal fill, the project's own fill
   * - ``eco``
     - eco.tcl, gds.tcl, gds.py
     - 7_eco.odb, .def, .v, .gds and reports
     - two rounds, each on sign-off's own extraction of its input (6_final.odb,
       then the first round's 7_eco_1.odb): each host port branch
       delayed to its domain's mean arrival, clock pins over 130 ps given a
       larger or a nearby driver, slew and capacitance repair with
       ``test_mode`` free and a buffer at each pin that the extraction still
       shows over its limit, setup and hold repair in the functional mode and
       hold repair in the test modes at three corners, the new and resized
       cells placed with every other cell held, their nets routed again,
       antenna rounds, filler, then the GDS as above; sign-off and the
       project's checks read this database
   * - ``views``
     - views.tcl, scripts/interface_timing.tcl, scripts/interface_excerpt.py,
       scripts/pad_list.py
     - build/views (``VIEW_DIR``)
     - the 21 hand-off views: GDS, chip LEF, a Liberty model per corner (each
       in a session of its own), netlist, SPEF at three corners, the SDC of
       every mode, the PHY's views checked against the hashes that the ECO
       stage recorded, the interface timing reports and their excerpt, and
       the pad list. The parasitics are sign-off's extraction of 7_eco.odb,
       run here or taken from a whole sign-off run (``VIEW_SIGNOFF_RUN``)
       whose copy of the database must equal 7_eco.odb
   * - ``check``
     - scripts/check_floorplan.tcl
     - check_floorplan.log
     - holds the placed database to the floorplan and scan targets

``make -C flow place`` runs the flow to placement, as CI does, and
``make -C flow gds`` runs it to the end. ``VC_COUNT`` (default 9) is passed to
synthesis. OpenROAD runs on ``THREADS`` threads (default 6), pinned with taskset
to the CPUs in ``CPUS`` (default 0-5), so that a run repeats exactly at a fixed
thread count, given that no script orders objects by their addresses (the
tree stage did until commit b5a3505; see Clock trees and repair).
``make signoff`` at the top rebuilds release 1.0 from a clean result folder to
its hand-off views at twelve threads, the count of its own build, and beside it
writes release 1.2's patched copy, synthesizes it and runs its proofs on CPUs
12 to 14. The antenna ECO of release 1.1 (see Antenna ECO) follows, after the
strict antenna check on release 1.0's GDS. The three levels' sign-off runs then
go side by side, each on its own CPUs: release 1.0's with its own checks, and
release 1.1's and release 1.2's each with its views, the strict antenna check
and the own checks of scripts/checks.mk on its database. Release 1.2's ECO (see
Functional ECO) runs on release 1.1's database at its own fixed count of four
threads before its sign-off.

Die and core
------------

The south pad row sets the die width. Its 45 pads of 80 um take 3600 um, the two
corner cells 360 um, and the bond pads and seal ring offset 140 um on each side,
so 4240 um. I/O fillers of 2 um between the pads and 16 um at each end of the
row bring it to 4360 um.

The core is 7561 sites (3629.28 um) wide, with its origin at (365.28, 359.1).
The width is what the south SRAM row needs: five macros of 685.49 um and four
channels of at least 50 um, each macro on the 0.48 um grid. That leaves about
45 um on each side for the core ring (5 um rings, 2 um apart, 4.5 um from the
core).

The core height follows from the routed cell area. Utilization is the routed
standard-cell area A (fill, decap and taps excluded) plus the macros, over the
core area, and the target is 52%. The macros are fixed: nine SRAMs of
685.49 x 219.77 um and the PHY of 640 x 480 um, 1,663,051 um2 together. So the
core needs

    rows = ceil((A + 1,663,051) / (0.52 x 3629.28 um x 3.78 um))

rows of 3.78 um. The die adds 359.1 um below the core and at least 355 um above
it (140 um of seal ring and bond pad, the 180 um pads, and about 35 um for the
core ring and the PHY's analog supply wires), rounded up to a whole micron.
For example, the plan's estimate of A = 0.76 mm2 gives 339.7, so 340 rows
(1285.2 um) and a die of 4360 x 2000 um, the outline of this pass. The only
setting is ``routed_cell_area`` in flow/settings.tcl, and at RTL freeze it
takes the figure that the routed run's utilization check prints (the cell area
of scripts/check_floorplan.tcl on 6_final.odb). Everything else (the west and
east pad spacing, the north SRAM row, the PHY, the straps) is placed from the
core and die edges and moves with it.

Pads
----

Pads step by 82 um, so every gap takes a 2 um I/O filler, and fillers also fill
the rest of each edge. The south edge carries the host pads in the replaced
part's order. The west edge spreads its 13 pads evenly. The PHY's 22 pads sit in
the corner ends of the north (12) and east (10) edges, in the order of the PHY's
outer pins, so the wires to them do not cross. The other three VDD/VSS pairs are
placed on the north edge at 1400 um and 2300 um and on the east edge at 500 um.

Macros
------

The RX SRAMs form the north row in R0, flush with the core's top edge. The TX
SRAMs and the retry SRAM form the south row in MX, 130 um above the core's bottom
edge, which leaves the host band. Both rows start at the core's west edge. Each
macro sits on the 0.48 um and 0.42 um track grid with at least 50 um of channel
to its neighbour, so the retry SRAM ends 0.43 um short of the east edge. The PHY
sits in the north-east corner in R0, so its core pins face south and west.
The place stage cuts every row back to 30 um from it. A placement blockage
would serve as well for the legalizer, but the global placer charges a
blockage's area to every region, so the host band's fence then reads as
nearly 200% full (GPL-0301).

Power grid
----------

TopMetal1 straps run north-south and TopMetal2 straps east-west, 10 um wide, one
pair every 160 um, with VSS 80 um after VDD. The PHY's supply pins follow the
same pattern along its south edge (TopMetal1, first VDD at 35 um) and its west
edge (TopMetal2, first VDD at 55 um), and the straps are offset to line up with
them. pdngen stops each strap short of the PHY's obstruction, and a 10 um stub
of the strap's own layer joins it to the pin. No strap enters the PHY beyond its
pins.

Note that pdngen puts the first strap's edge half a pitch less half a width past
the offset that it is given, which pdn.tcl takes off. Metal1 rails follow the
rows, and Metal5 stripes (2 um every 20 um) cross the SRAMs' upright Metal4
supply pins. We keep those stripes inside the macros, because where pdngen
carried them out to a strap that straddles an SRAM's edge, its TopVia1 arrays
met the rail stacks under that strap (TV1 and M5 spacing markers).

pdngen joins the core ring to the west and east pads, whose supply bands run
across its TopMetal2 stubs. North and south the ring is on TopMetal2 and both
bands are on TopMetal1, VSS nearer the core, so pdn.tcl adds the stubs there
itself. Each north and south pad gets a 20 um TopMetal2 stub from the VDD
ring to its VDD band, with a TopVia2 array onto the band (or onto the supply
pad's own TopMetal2 pin), and a 20 um TopMetal1 stub from a TopVia2 array on
the VSS ring into its VSS band, in the widest gap between the TopMetal1 straps
and 3 um clear of them. The VSS ring's own TopMetal1 counts as a strap there,
because a stub that ran onto the ring at the south-east corner put its TopVia2
cuts 0.27 um from the ring's corner array (TV2.b in the fifth pass).

VDDA and VSSA run from the core-side pin of each analog supply pad to the PHY's
outer pins, outside the core ring, as 4 um wires. From a north pad they go down
on Metal3, along on Metal5 and down on TopMetal1 onto the pin. From an east pad
they go in on Metal3, along on Metal4 and in on TopMetal2. VDDA keeps 6 um and
VSSA 14 um from the pads, so the two never share a track. Each via stack has a
4 um patch of metal on every layer it joins, because the wires end at its
centre and would otherwise leave half of the end arrays' enclosures standing
alone.

pdngen joins the core ring to the core supply pins of every pad, the PHY's own
pads included, with a strap across the gap between ring and pad. On the east
edge such a strap lies on TopMetal2 at the height of the PHY's VDDA pin, where
the analog wire crosses the same gap on the same layer. The first pass shorted
VDD to VDDA there (4020, 1206 um). pdn.tcl therefore removes, with its vias,
every ring strap outside the core that comes within 2 um of an analog wire on
its own layer. The pad keeps its core supply through the pad ring, which runs
VDD and VSS through every pad and filler. In this floorplan it is one VDD strap,
to ``u_pad_phy_txn_3``. check_power_grid passes on VDD, VSS, VDDA and VSSA.

Scan
----

Every flop is a scan flop, swapped by odb before the grid is built. The eight
chains enter on the core side of ``hin_data[7:0]`` and leave on
``hout_data[7:0]`` through a mux at each pad that selects the chain while
``test_mode`` is 1. The chains are stitched after global placement.

Each chain starts at the register that captures its own scan-in pad and ends
at the register that drives its own scan-out pad, so both ends are port
registers on their host clock's short branch in every mode. The other scan
flops are ordered along a serpentine of 40 um bands and cut into equal stripes.
Inside a stripe, flops are grouped by clock tree, with pieces of clk_core
between the other trees. This matters because the functional constraints bound
only the crossings between clk_core and each other clock, so a chain that went
straight from hout_refclk to phy_clk would be timed as a synchronous path.

A flop behind an odd number of inverters takes the falling edge, and counts as
a tree of its own. A lockup latch (sg13g2_dllrq_1 on the launching flop's
clock, RESET_B tied high) sits at every change of tree, with one exception.
From a falling-edge flop to a rising-edge one the half cycle between the edges
covers any skew, and a latch there, transparent while the launching clock is
high, would hold the bit for a whole extra cycle. The other way round the
latch is needed even inside one tree. Without it ``spi_miso``'s falling-edge
flop took the bit of the rising-edge flop before it in the same cycle, and its
chain shifted one cycle short of the flop count.

The crossing rules let a synchronizer's first stage feed its own next stage
and nothing else, so its scan output may only go there too. The stitcher finds
each first stage (a flop named ``*.stage1*``) and the flop whose D input its Q
drives, and keeps the two together. The pair goes to one stripe as a unit, and
when it would overrun the stripe by one flop, the nearest single flop takes its
place. Inside the stripe the next stage follows its first stage directly,
after the grouping by tree, so no lockup latch or other flop ever hangs on a
first stage. For example, ``u_reset_ctrl.u_phy_sync.stage1`` used to feed a
lockup latch (``scan_lockup_0_2``) besides ``stage2``. The design has 55 such
pairs, and the place stage fails if any of them is split. No chain ends on a
synchronizer's first stage either.

Placement
---------

The host band is an exclusive region under the south SRAM row, across the
whole core. It holds the pad registers, both host FIFOs (the hin FIFO alone is
2,048 flops and 178,000 um2 of cells) and their clock muxes, found by the
names in ``host_band_patterns``. Without the fence the placer split the hin
FIFO across the SRAM row, and its 578 nets between the halves had only the
four 50 um channels to cross in, which gave most of the 18,165 overflow of the
first placement. The hout FIFO's write-data mux is left out, because it picks
among the RX buffer's output words, so only its 16 bits cross. Cells that
later stages make (buffers, tree cells, lockup latches) join no group, so
every stage claims the new cells in the band, and every buffer that drives
members alone, before it legalizes.

Soft blockages over the SRAM channels keep the global placer out of them, so
the channels carry wires. Buffers may still be legalized into them.

The 80 flops on the PHY's ``tx_data`` and ``rx_data`` pins are fixed before
global placement, in the three rows just below the keep-out, each at its pin's
x and taking the rows in turn. The two flops that take ``ready``
(``u_ready_sync.stage1`` and ``phy_released`` in ``u_reset_ctrl``) are fixed at
the keep-out's edge beside the ready pin. Their 8.333 ns bound holds the PHY's
7.2 ns output delay with its 10% derate, so a few tens of microns of wire
decide it.

Clock trees and repair
----------------------

One run of the tree builder makes every tree: clk_core with the nine SRAMs and
the clock gates, phy_clk from ``u_phy/clk_out`` through its mux back to
``u_phy/clk_in`` (a clock pin in the PHY's Liberty, so a sink of the tree),
hin_clk over the host band, hout_refclk with the inverter of the forwarded
clock, and spi_sclk. The kit's Liberty limits fanout to 8, clock nets included,
so leaf clusters hold at most 8 sinks and the trunks are buffered every
100 um. Non-default rules and dummy loads are left off: repair after the tree
stops on the first (ODB-0445), and the tree builder finds no master for the
second with two corners loaded (CTS-0118).

Remote branches. Each host domain has its reset synchronizer in
``reset_ctrl``, above the south SRAM row, while the rest of the domain is in
the host band. With those two flops on the mux's net, the tree builder spread
each host tree over the SRAM row. Its branch points landed on the macros and
were legalized up to 1 mm away, and every register of the domain was timed to
the far end. In the test modes the hout registers then came 1.3 ns after
clk_core's. Ahead of the tree builder, the flops above the band move to a
sg13g2_buf_16 of their own at the mux, so the host trees span the band alone.
After the tree is built, the buffer is joined straight to the mux output. The
branch is not delayed, because only resets leave these flops, and in the test
modes it then arrives near clk_core's registers.

Four adjustments follow the tree builder (flow/clock_trees.tcl), measured on
placement parasitics with every clock propagated.

Mux outputs. The sg13g2_mux2_2 at the root of each host domain drove the wire
to the tree builder's root buffer and both branches, about 0.2 pF with 0.6 ns
of slew at the slow corner. A sg13g2_buf_16 beside it now takes all those
loads, which brings the domain about 0.2 ns in.

Port register branches. The registers at the host pads (the 18 that take
``hin_data``, ``hin_valid`` and ``hout_ready`` and the 18 that drive
``hout_data``, ``hout_valid`` and ``hin_ready``) leave the tree builder's
leaves and get a branch of their own. A sg13g2_buf_16 at the domain's clock mux
drives one sg13g2_buf_8 for each group of four neighbours along the pad row.
The tree builder had spread the hout_refclk registers over its levels, 0.91 ns
from their mean after routing, against the specification's 0.5 ns. Each
branch is then delayed at its root until it arrives 0.3 ns ahead of the mean
of its domain, whose registers (the hin FIFO, the hout FIFO's read side) sit at
the end of a deeper tree. An early hin branch would need a hold delay on each
of the 2,048 paths into the FIFO, where the late one needs it once at each pad
input. The mean of a branch is taken over every register below its root,
through any buffer that repair put between a leaf and its registers. The ECO
stage aligns both branches again on the extraction.

The registers of the branches are taken in order of their names. Until commit
b5a3505 they were sorted by the text of their database handles, which holds
their addresses, so the order in which the two branches were built, and with
it the numbers in the names of the cells that the stage adds, could change
from run to run. The clean rebuild of 461c3d9 differed from the seventh pass
there, with the same cells at the same places, and its detailed routes then
took another course (runs/make_signoff_461c3d9.rst).

Leaf balancing. The tree builder balances each gated net on its own, and the
clock gates only as sinks of the net above, so the clk_core registers arrived
over 1.3 ns. Every leaf whose registers arrive more than 0.2 ns ahead of the
domain's median gets delay cells at its input, chosen from rough delays at the
slow corner (sg13g2_dlygate4sd3_1 0.62 ns, sg13g2_dlygate4sd1_1 0.22 ns,
sg13g2_buf_2 0.14 ns) and ending on a buffer, so the clock pin keeps a sharp
edge. This is done for clk_core and hin_clk.

Test-mode feeds. In the test modes each domain mux passes clk_core, and its
test input used to sit on a clk_core leaf, so the domain's own tree came on top
of the whole clk_core latency. The hin registers were clocked up to 4 ns after
the clk_core ones, against the 1.2 ns that the specification allows at the
test-mode ports. For each mux a target arrival at the test input is derived
(the clk_core mean, less the mux, less the domain's own insertion), and the
input is fed through a buffer every 700 um from the clk_core tree net that
comes nearest it, with delay cells if it arrives early. The hin mux, furthest
from the clk_core pad, cannot reach its target and takes the earliest feed,
straight from the pad. Its domain's tree is deeper than the rest of clk_core's
below the feed, so in the test modes the hin registers arrive about 0.7 ns
after clk_core's mean on the tree stage's estimate (capture mode, slow corner),
inside the 1.2 ns limit, and the hold repair below covers the paths between
the two.

The SDC is then read again with ``::clock_tree_built`` set, so every clock is
propagated, and timing is repaired with the slow and fast corners loaded
together: setup, then hold with 50 ps of margin beyond the SDC's hold
uncertainty. A second session (flow/test_hold.tcl) repairs hold once more with
the capture constraints and ``scan_en`` free, which covers both test modes. In
them the tester's inputs come 2 ns after the edge and the reset comes straight
from the ``rst_n`` pad, and every domain runs on clk_core, so paths that the
functional mode bounds as crossings are timed for hold. Note that a forwarded clock's latency mixes the corners in such a
session (slow data against a fast strobe), so the flow's reports of
``hout_data`` against ``hout_clk`` are not to be trusted. Sign-off times them
one corner at a time.

Routing
-------

Signals and clocks route on Metal2 to Metal5 in global routing, and the
detailed router may use Metal1 for pin access. Global routing fails the stage
on any overflow; ``ALLOW_CONGESTION=1`` lets a trial run go on after five
rip-up rounds. Antenna diodes (sg13g2_antennanp) are added after global
routing and again after each detailed route that leaves a violation.

Decap cells go in before detailed routing, so the router sees them, steered by
a first grid analysis to the spots of highest drop. ``insert_decap`` counts
them here in sg13g2_decap_8 equivalents (12.7 um2 each), because the kit's
Liberty gives no capacitance for them. Filler cells after routing are
sg13g2_fill_1 to sg13g2_fill_8 only.

Parasitics come from one extraction with the platform's rules, written as the
typical SPEF, with capacitance scaled by 12% either way for the slow and fast
ones, as sign-off extracts its corners. The database, DEF and netlist are
written before extraction.

ECO
---

The ECO stage repairs the routed database against the parasitics that
sign-off will time it with, in two rounds. Each round starts with ``signoff
run --only parasitics`` on its input database (``-D stage=6_final``, then
``-D stage=7_eco_1``), whose output folder (7_eco_1_extraction/ and
7_eco_2_extraction/) holds one SPEF for each corner. The first round repairs
6_final.odb and writes 7_eco_1.odb. Routing its changes moves the figures
that it repaired against, so the second round reads the extraction of that
result and writes 7_eco.odb. eco.tcl runs twice in each round, because a
session holds one set of constraints:

* ``ECO_STEP=func`` reads the input with func.sdc at the slow, typical and
  fast corners, as sign-off times hold at all three. It aligns the host port
  branches, repairs clock pin slew, then slew, capacitance and fanout, setup,
  and hold, and writes 7_eco_ROUND_func.odb.
* ``ECO_STEP=test`` reads that database with capture.sdc and ``scan_en`` free,
  which covers both test modes as in the tree stage, and repairs hold and
  removal. It then places and routes what changed and writes the round's
  output.

Every net starts from the extraction, but the repair must also have an
estimate to fall back on, so the script runs ``estimate_parasitics
-placement`` before ``read_spef``. The repair then estimates each net that it
edits. Nets on cells that the round added no longer match the extraction and
keep their estimate. Edits made through odb (the port branches and clock
buffers) leave the estimator's record of changed nets stale, and the next
repair stops with EST-0104, so the extraction is read again after them.

``repair_design`` judges a net by its own Steiner estimate, which read
0.19 pF on the output of the hin port's ``seen_count[1]`` where the
extraction gave 0.34 pF, so it passes some nets that sign-off fails. After it,
every driver that the extraction shows within 15% of its capacitance limit
at the slow corner gets a ``sg13g2_buf_4`` beside it for all its loads, and
every macro input over its slew limit gets one beside the pin. Likewise an
end that ``repair_timing -hold`` leaves negative gets a delay cell at its own
pin. The margin of 15% is there because the round's own routing and antenna
repair can route an untouched net again and add diodes to it after the
round's last look at the extraction. In the clean rebuild of 461c3d9 the
second round took the output of ``u_rx_buffer``'s ``g_pin[2].pin_q[18]`` from
about 285 fF to 325 fF with two diodes, over its 300 fF limit, and sign-off's
``electrical`` failed on it (runs/make_signoff_461c3d9.rst). Until that run
only pins over the limit were buffered. The margin has been tried on that
rebuild's second round alone, and not yet in a whole pass.

The legalizer moves only new and resized cells, the others being locked
around it. New cells inside the host band join its group, but a buffer
outside it that drives members alone stays out. The band's own rule for such
buffers, which suits the earlier stages, moved three of ``repair_design``'s
long-wire repeaters 1 mm south into the band. A net is routed again when a
cell on it is new or resized or one of its pins moved to another net (a pin
swap, or the loads of a buffer that setup repair removed). The incremental
global router counts a net as changed only when it sees the edit, and the
first session's edits came before it started, so one pin of each such net is
connected again after ``global_route -start_incremental``.

The reports 7_eco_ROUND_func_before.rpt, _func_after.rpt and _test_after.rpt
give the worst slacks and the limit violations on the extraction and
estimates, before routing. The routed figures are sign-off's. In the third
pass the ECO read the final stage's SPEF but had no estimate for the nets it
edited (EST-0027), so a new buffer saw its pins and no wire. Its closing
report then estimated from global routes that the incremental router had made
for the 697 rerouted nets alone, which left every other net without wire
capacitance. It read +1.26 ns on the hin FIFO's read path where sign-off read
-2.60 ns on the same database (runs/eco_pass3.rst).

Antenna ECO (release 1.1)
-------------------------

Release 1.1 is a metal-only change on release 1.0's routed database
(build/flow/7_eco.odb), which make still rebuilds with the flow as it stands.
The kit's antenna deck, made stricter as sign-off's notes give it, counts a
driver's diffusion only where the layers up to the one judged join it to the
gate (``make antenna-strict``). On release 1.0 it marks four nets whose
drivers join their gates only through Metal5, so the gates collect their
Metal1 to Metal4 wire before any diffusion protects them. The router's own
check counts the driver at any layer and passes them.

eco/Makefile runs the deck on release 1.0's GDS, and eco/antenna_eco.py reads
its report, finds the cell under each marked gate polygon and takes the input
whose net it judges worst. eco/antenna.py rebuilds such a net from its routed
wire, cell pins and LEF antenna areas, and computes the deck's cumulative
ratio for every gate on it. It gave the same four ratios as the deck, within
0.1 (200.0 for 200.05, and so on). The script then joins the driver at or
below the metal where the gate's ratio first passes half the limit:

* On Metal4, a Metal3 jog on a free track between the two Metal4 wires that a
  Metal5 hop joined. The hop is removed when nothing else uses it, and one
  Metal4 wire may be lengthened by up to 5 um to reach a free track.
* On Metal3, the end of the gate's Metal3 wire is carried along its track to
  the driver's Metal2 column, and that Metal2 down to the track, with a Via2.

A new shape must keep 0.21 um from every other net's shape on its layer
(0.24 um from shapes 0.39 um wide or more, 0.6 um from those 10 um wide or
more), and a new cut 0.29 um from every other cut, which covers the adjacent
cut rule without counting neighbours. Cells, pins and the power grid count
as other shapes. Only the edited nets are written again, and every other net
keeps its wire as it is. The database and DEF go to build/eco under the stage
name 7_eco, so that the flow's GDS script, the views and the own checks read
that folder as they read build/flow. The GDS script fills every layer again
with the flow's own rules.

``make eco`` runs this into build/eco, and ``make eco-views`` writes the
hand-off views there. The level ``spfi_chip_eco`` (signoff/spfi_chip_eco.toml)
judges it with every setting of ``spfi_chip`` and holds it to release 1.0 in
a [frozen] table, run as ``signoff run signoff/spfi_chip_eco.toml -D
result=build/eco``. The nets and their ratios are in runs/eco_antenna.rst.

Functional ECO (release 1.2)
----------------------------

Release 1.2 adds the ``fct_owed`` register to ``dll_tx``'s output register
(specification, dll_tx pipeline) as a gate-level change on release 1.1's routed
database (build/eco/7_eco.odb). The RTL change is eco/fct/rtl.patch, and
``make -C eco/fct sources`` applies it, with the bench and proof patches, to a
copy of rtl/, tb/ and formal/ in build/fct/src. The level's design file
build/fct/design.json names that copy.

Synthesis folds the output register's priority into each bit of the output
word, so there is no select net to move. eco/fct/fct_eco.tcl changes what
that logic sees instead. While an FCT is owed and offered (``force``), the
word logic reads the ACK request, the NACK request and ``last_fct`` as 0, and
it then loads the FCT as release 1.1 would with nothing else waiting. The ACK
and NACK pending flags keep reading the true requests, and each gets one gate
that keeps its request when ``force`` took the load. The script finds each
cell it edits by its name and checks its cell type and the nets on its pins,
so it stops on any other database. It adds one scan flop and 15 gates:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 1 sg13g2_sdfrbpq_1
     - ``fct_owed``, with ``last_fct``'s reset and scan enable
   * - 4
     - ``force`` and the flag's next state
   * - 7
     - the ACK request, ACK select (two copies, for its 14 loads), ACK or
       stop, the load without ACK, the NACK request and ``last_fct``, as the
       word logic sees them
   * - 4
     - the pending ACK and NACK

The flop follows ``last_fct`` on its scan chain, so ``last_fct`` shifts into
it and it drives the hold buffer that ``last_fct`` drove. It is clocked from the nearest leaf of the clk_core tree with
fewer than eight sinks. Each new cell takes the place of a run of abutting
fillers of exactly its width, the run nearest the centre of the cells it
connects to, so no other cell moves and no gap needs new fill.

eco/fct/fct_route.py routes the 34 nets that are new or gained or lost a pin.
The detailed router otherwise reroutes any net whose wires lie near a new
route, so the script holds every other net with a wire within 30 um of the
change. Each held wire is copied into routing obstructions, and the net is set
aside as special with its wire and guides removed, which both routers skip.
The incremental global router and the detailed router then route the ECO's
nets, the obstructions are removed and every held wire and guide is put back.
Two things needed more than that:

* The new cells stand where fillers were, and the flow had laid Metal2 across
  the fillers. Held wires over a new cell left some of its pins with no
  access, and the router stalled at about 20 shorts and spacing faults against
  the obstructions. Nets with Metal1 or Metal2 over a new cell are therefore not
  held (27 nets), and the router moved 12 of them.
* The router writes back every wire in its own encoding, and release 1.1's
  hand-drawn antenna repairs do not share it, so those four nets read as
  rerouted although no shape moved. Every other net that is not held now
  routes on a copy of its wire, and gets its own wire back when the router
  left its shapes as they were.

* OpenDB's wire path iterator leaves out the router's rectangle patches, so
  at first the held wires' patches were not copied into obstructions, and
  two new routes ended 0.125 um from a patch on Metal2, which sign-off's
  routing check found. The script now reads the patches from the wire's own
  opcodes. After routing it also looks for any wire of another net closer to
  a new route than its layer's spacing. It adds such nets to a free list and
  stops with status 3, and eco/fct/Makefile routes again from the placed
  database with those nets left to the router, up to three tries.

The detailed router also stops on writing its result (a crash in
``dbITerm::setAccessPoint``) when it keeps the flow's stored access points,
because it makes none for the held nets' pins, so the script removes them and
the router computes them again. The script fails on any antenna violation, on
any violation the router leaves and on any net left without a wire. The
flow's GDS script fills and streams the result as in release 1.1.

``make fct`` runs the ECO, its GDS and the synthesis of the patched copy into
build/fct, and ``make fct-views`` writes its views. The level
``spfi_chip_eco_fct`` judges it with the settings that every level shares
(signoff/spfi_chip_common.toml) and holds it to release 1.1 in a [frozen]
table, run as ``signoff run signoff/spfi_chip_eco_fct.toml -D
result=build/fct``.

Functional ECO (release 1.3)
----------------------------

Release 1.3 repairs three faults of release 1.2 on its routed database
(build/fct/7_eco.odb): the host-in skid count after a reset, the own request of
a link restart in answer, and the scan enable's timing in the capture mode
(design review items G1, G2 and G4). The RTL change is eco/fix/rtl.patch, the
bench's eco/fix/tb.patch and the constraints' eco/fix/constraints.patch, and
``make -C eco/fix sources`` applies release 1.2's patches and then these to a
copy of rtl/, tb/, formal/ and constraints/ in build/fix/src. The level's design
file build/fix/design.json names that copy, and its modes read the copy's
constraints.

eco/fix/fix_eco.tcl cuts each change into the netlist by hand:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 2 sg13g2_inv_1
     - ``pad_valid_q`` resets to 1. Synthesis maps such a flop as a flop that
       resets to 0 and holds the inverse, so the ECO puts an inverter on each
       side of the existing flop. Its scan path keeps the stored value.
   * - 1 sg13g2_sdfrbpq_1
     - ``request_turn``
   * - 2
     - the own request's turn, as the restart word sees it
   * - 5
     - the flop's next state, a copy of the cone that synthesis of the
       patched RTL gives it. ``equiv`` compares next states for every value of
       the state flops, and this cone decodes the answer state from
       ``link_state[0]`` and ``[1]``, where the word logic reads
       ``link_state[2]``. The two agree in every state that the one-hot
       encoding reaches, and a first ECO that decoded it from ``[2]`` failed
       ``equiv`` on this register.
   * - 1 sg13g2_antennanp
     - on the no-clear net, beside the next state's tap of the load term
   * - 4 sg13g2_and2_1
     - the restart word's view of the state. Synthesis keeps ``link_state``
       one-hot and the word reads it at two places, the select of lane 1's
       count and the answer flag with its CRC-8 bits. On the request's turn
       both see the request state. Each net that feeds those loads, behind the
       buffers and hold buffers that repair put on the state nets, gets its
       own gate, so those delays stay in the paths.
   * - 2 sg13g2_dlygate4sd3_1
     - between the ``scan_en`` pad and the enable's first buffer

The new flop follows, on its scan chain, the nearest scan flop of ``dll_tx``
that leads a chain of the fewest flops through one hold buffer, and drives
that hold buffer. Its clock, reset and scan enable come from the nets of those
trees nearest ``link_state[2]`` that have fewer than eight loads, since the
fanout limit of 8 holds on every one of them. One cell of the next state taps
the output register's load term on its slowest path, which had 0.11 ns of
setup slack, so it stands beside that net's driver. Placed like the others, by
the centre of the cells it connects to, it put 57 fF on that net, and the path
missed setup by 0.25 ns. The no-clear net, routed again to reach that tap,
then broke the cumulative antenna ratio at the tap's input (317 against 200),
so a diode stands on it nearby. Each new cell takes the place of a run of abutting
fillers of exactly its width, as in release 1.2, and the delay chain is placed
from its end, beside the enable's first buffer.

The three changes lie far apart (the host band, ``dll_tx`` and the west pads),
and eco/fct/fct_route.py holds every wire in the box around the nets that it
routes. eco/fix/Makefile therefore routes each region on its own with that
script, one after the other, each from the last one's database, with the same
retries. ``make fix`` runs the ECO, its GDS and the synthesis of the patched
copy into build/fix, and ``make fix-views`` writes its views. The level
``spfi_chip_eco_fix`` judges it and holds it to release 1.2 in a [frozen]
table.

GDS
---

gds.py streams 6_final.def with the LEFs and merges the cells' GDS: the
standard cells, I/O cells and bond pads of the platform, the SRAM's layout, and
the PHY's abstract from scripts/gen_phy_abstract.py. The abstract carries the
kit's no-fill layers over the whole block, so the fill stays out of it. The
kit's sealring.py then adds the seal ring to the top cell (it takes the die's
height as its width, since it hands width to the PCell's Y axis), and the
kit's filler.py adds TopMetal1 and TopMetal2 fill. fill.py then fills Activ,
GatPoly and Metal1 to Metal5 as plain boxes in the top cell, tile by tile,
outside every cell that draws a device layer, the PHY's keep-out and the
no-fill areas, because the kit's script does not end its Activ step on a die of
this size in useful time (runs/fill_keepout.rst).

Checks
------

The place stage fails when any of these occurs, after writing its database as
3_place_failed.odb:

* a constraint names an object that does not exist,
* an endpoint is unconstrained, other than the ports on analog pads and the
  forwarded clock output,
* a macro is not fixed, lies outside the core or overlaps another,
* a supply pin is unconnected, or check_power_grid fails on a supply net,
* a scan chain changes tree between two clocks that have no bounded crossing.

The repair sees ``scan_en`` free, or it leaves the enable's net of several
thousand loads unbuffered as a constant, but its own paths are false there.
The flow reads them under the functional constraints, against clk_core at
8.333 ns, where the enable read 3.4 ns short of setup and of hold after the
trees, and repair spent minutes and hundreds of delay cells on it. The reports
hold it at 0, as the functional mode does. The enable's change between shift
and capture is timed in the capture mode of release 1.3, at the tester's 40 ns,
and its ECO delays the enable (Functional ECO, release 1.3).

``make -C flow check`` holds the placed database (or the one named by
``CHECK_DB``) to these targets and fails on any miss:

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - utilization
     - at most 52%, counted as in the floorplan section of the specification
   * - keep-out
     - no cell within 30 um of the PHY, no wire over it except on its pins
   * - macros
     - rows, orientations, track grid, channels of at least 50 um, flush edges,
       host band of at least 130 um
   * - pin sides
     - SRAM pins and PHY core pins face the central band, PHY pad pins face out
   * - pads
     - the order on each edge as in flow/settings.tcl
   * - scan
     - eight chains from ``hin_data[i]`` to ``hout_data[i]``, lengths within one
       flop, every scan flop on a chain, a lockup latch at every change of tree,
       no chain ending on a synchronizer's first stage
   * - routing layers
     - signal wires on Metal1 to Metal5
