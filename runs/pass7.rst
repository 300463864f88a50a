Seventh pass: a stub from the ring to every core supply pad
===========================================================

The flow of commit 01dc310 ran from the sixth pass's synthesis, floorplan and
scan databases (identical files, reused from the run ``est6``) through the power
grid, placement, clock trees, routing, the ECO and the GDS at twelve threads on
CPUs 0 to 11, in 2 hours. The whole ``signoff run --record -j 12`` then ran
on its ECO database from a clean clone of commit a2e01e9, and the own
checks ran on CPUs 8 to 13 on the same databases, with sign-off's extraction.
Later commits up to a2e01e9 change no input of a flow stage.

.. image:: ../doc/images/routed_pass7.png

The power grid
--------------

The core ring runs on TopMetal1 along the west and east edges. pdngen's own
stubs (``-connect_to_pads``) run from there on TopMetal2 onto the pads'
TopMetal1 supply bands. They joined both VSS pads and crossed every pad's VDD
band, but they left out the VDD pads themselves, whose own TopMetal2 pin lies
over the VDD band. In the sixth pass ``u_pad_vdd_w`` and ``u_pad_vdd_e0``
therefore reached the core only through the pad ring bus and their neighbours'
stubs. pdn.tcl now gives each core supply pad that has no stub of its own net a
20 um TopMetal2 stub from its ring onto that pin, with a TopVia2 array of 50
cuts on the ring, in the widest gap along the pin that keeps 3 um from every
other TopMetal2 supply or analog shape::

  Pad stubs: 2 west and east supply pads joined to the core ring
    u_pad_vdd_w VDD 281.5-348.78 x 840.75-860.75 um, 50 TopVia2 cuts
    u_pad_vdd_e0 VDD 4011.06-4078.5 x 547.75-567.75 um, 50 TopVia2 cuts

The floorplan check has a new row for this, ``supply pad stubs``. It read 6 of
8 on the sixth pass's grid (``none at u_pad_vdd_e0, u_pad_vdd_w``), which made
the check fail, and reads 8 of 8 now.

Placement gave the sixth pass's cell positions and nets exactly. From the clock
trees on the results differ (the branch order of the clock muxes' trees in
the CTS log changes with the new grid shapes), and the ECO's first round
started from a worse setup slack.

Flow
----

Global route had no overflow, and detailed routing ended with no violation.
Antenna repair after global route inserted 137, 15 and 2 diodes.

.. list-table::
   :header-rows: 1

   * - ECO step
     - setup before
     - setup after
     - hold before
     - hold after
   * - round 1, func
     - -0.24
     - -0.09
     - -0.03
     - 0.05
   * - round 1, test modes
     - 0.17
     - 0.17
     - -0.39
     - 0.04
   * - round 2, func
     - -0.00
     - 0.05
     - 0.03
     - 0.05
   * - round 2, test modes
     - 0.17
     - 0.17
     - -0.11
     - 0.04

The slacks are in ns, the worst over the corners that the ECO loads, on
sign-off's extraction of each round's input. The first round inserted 99
buffers for slew and 74 hold buffers in func, and 17 hold buffers and 77
antenna diodes in the test modes. The second inserted 13 buffers and 8 hold
buffers in func, and 3 hold buffers and 5 diodes in the test modes. The final
area report reads 2,655,027 um2 (52%), the sixth pass's figure.

Sign-off
--------

``signoff run signoff/spfi_chip.toml --record -j 12`` ran from a clean clone
of a2e01e9 on CPUs 0 to 11, reading the pass's result folder by ``-D
result=`` (run ``signoff_pass7``). It took 36 minutes and wrote
runs/signoff.csv. A first try from the clone stopped at lvs, drc and levels
with ``macro serdes_phy: there is no file build/views/serdes_phy.gds``,
because a clean clone holds no PHY abstract. The abstract that the flow built
the layout with was copied into the clone and the whole run started again.

``SIGNOFF OPEN spfi_chip (not signed off): 23 passed; open: gatesim, routing,
power, ir, drc``. Every open item is on signoff/pending, and each of the four
'tool:' rows has an own check that stands in and passes (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 4 items. ``rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage
       ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3600.00,
       1200.00) in spfi_chip`` and four more windows over the PHY, as in the
       sixth pass. Noted and not counted: ``1121 markers inside black boxes,
       where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)``. The
       kit's extra rules were not run
   * - routing
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       377.000 um`` (the bond pad ports, a 'tool:' row)
   * - power, ir, gatesim final/build
     - ``flat.sv:60198:16: Wire inputs its own output, creating circular
       logic (wire x=x)`` (the flattened analog supply pads, 'tool:' rows)
   * - slack, electrical, clocks, crossings
     - 63 of 63, 28 of 28, 21 of 21, 18 of 18
   * - lvs, rtl, equiv, antenna, grid
     - 27 of 27, 6 of 6, 6 of 6, 1 of 1, 15 of 15
   * - bench, coverage, mutants
     - 18 of 18 (27.5 s of simulation); 99.34% of lines and 98.67% of
       branches; mutants 2 of 2 with survivors 15 and 25
   * - goals
     - 3 of 3, the outline goal (``die_area_um2`` 9,295,520 um2) among them

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (``signoff_pass6``)
     - this run
   * - setup slack (ns)
     - 0.101
     - 0.058
   * - hold slack (ns)
     - 0.050
     - 0.028
   * - cell area (um2)
     - 997,466
     - 997,563
   * - wire length (um)
     - 4,572,610
     - 4,570,770
   * - timed and excepted endpoints
     - 66,002 and 640
     - 66,003 and 642
   * - synthesized cells
     - 30,932
     - 30,932

The setup and hold margins are smaller than the sixth pass's, because the
clock trees came out differently and the ECO started from -0.24 ns. They are
met in every mode and corner on sign-off's own extraction.

IR drop before and after
------------------------

The own IR check now runs at the activity of the workload's window from the
gate-level simulation (see Power below) and no longer at OpenSTA's default.
Before is the sixth pass's database at that activity, after is this pass.

.. list-table::
   :header-rows: 1

   * - node
     - sixth pass
     - seventh pass
     - limit
   * - VDD, worst node
     - 13.7 mV, 1.14%
     - 13.6 mV, 1.14%
     - 3%
   * - VSS, worst node
     - 10.3 mV, 0.85%
     - 10.2 mV, 0.85%
     - 3%
   * - ``u_phy/VDD``
     - 4.8 mV, 0.40%
     - 4.7 mV, 0.39%
     - 1.5%
   * - ``u_phy/VSS``
     - 4.4 mV, 0.36%
     - 4.4 mV, 0.36%
     - 1.5%

Both worst nodes lie in the host band in the middle of the south edge, where
no core supply pad sits. VDD's is ``FILLER_17_4438`` at 2497.4 423.4 um,
1611 um from the nearest VDD pad (``u_pad_vdd_n1``), and VSS's is
``u_hout_clk_mux_port_delay_1`` at 2227.7 382.0 um, 1656 um from
``u_pad_vss_n1``. The cells within 50 um draw only 0.39 mW, so the drop there
comes from the distance through the mesh. The new stubs change the figures by
0.1 mV at most, because the analysis feeds each rail from the bond pads of its
four pads and the pad ring bus already carried the west and east VDD pads'
current to their neighbours' stubs. What the stubs remove is the dependence on
that bus. At the default activity of the sixth pass's record the drops were
1.80% and 2.60%. The IR power counts each pad's whole internal power on VDD and
VSS, part of which the pads draw from IOVDD, so the figures are somewhat
pessimistic.

Power
-----

The gate-level simulation of the final netlist (gate-sim) runs the ``workload``
test once more under ``power_window``, which dumps the throughput window of the
test (40 us from 15 us after the packets are queued, 32458.8 to 72458.8 ns) as
VCD. Its word counts (1982 upstream, 1999 downstream) and figure (243) equal
the bench's own line. OpenSTA reads the VCD with sign-off's typical
extraction::

  power_estimate: 163912 of 164744 pins take their activity from the simulation (99.49%), 832 unannotated
  power_estimate: PASS, 110.6 mW at the workload's activity (99.49% annotated), 51 s

.. list-table::
   :header-rows: 1

   * - group
     - internal mW
     - switching mW
     - total mW
   * - sequential
     - 17.45
     - 1.89
     - 19.34
   * - combinational
     - 2.63
     - 6.78
     - 9.42
   * - clock network
     - 10.29
     - 7.10
     - 17.40
   * - SRAMs (estimate, from their typical Liberty)
     - 2.58
     - 0.00
     - 2.58
   * - pads
     - 7.42
     - 54.44
     - 61.86
   * - total (estimate)
     - 40.36
     - 70.21
     - 110.59

.. list-table::
   :header-rows: 1

   * - supply
     - mW
   * - VDD, 1.2 V (cells, SRAMs, core side of the pads)
     - 48.89
   * - VDD, the PHY's digital part (its Liberty has no power, integration notes' estimate)
     - 25.00
   * - IOVDD, 3.3 V (pad drivers and the board loads)
     - 61.70
   * - chip with the PHY
     - 135.59

Leakage is 0.017 mW in all. The unannotated pins are those of physical cells
(antenna diodes and bond pads). The output pads' switching power is the
board load of the constraints (10 pF on the host outputs, 5 pF on the SPI
output and interrupt) at 3.3 V, so IOVDD's figure follows the board.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - pass, 8 chains of 1022 flops (79 s)
   * - reset-x
     - pass
   * - gate-sim
     - 49 of 49 runs pass (12 tests from 4 start states and the activity
       run), figures 243 and 17 as in RTL (617 s on six CPUs)
   * - power-estimate
     - pass, 110.6 mW at 99.49% annotated
   * - utilization
     - 51.72% (cells 997,563 um2, SRAMs 1,355,851 um2, PHY 307,200 um2 over a
       core of 5,144,504 um2), equal to sign-off's ``utilisation_pct``
   * - keepout
     - pass on the database and the GDS
   * - phy-ir
     - pass, the table above
   * - floorplan-final
     - pass, supply pad stubs 8 of 8, 0 signal nets above Metal5
   * - interface-timing
     - 231 paths met at slow and at fast (runs/interface_timing.rst)

``make views`` wrote all 21 hand-off views from the ECO database, with the
parasitics of the whole sign-off run after checking that its copy of the
database equals ``7_eco.odb``. The pad list (doc/pad_list.rst) was written from
the same database and matches the pad budget (86 pads).
