Sixth pass: VSS pad stubs clear of the ring
============================================

The flow of commit b4612f9 (frozen RTL, nine VCs, frozen outline) ran from
synthesis to the views at twelve threads on CPUs 0 to 11. Its only change
to the flow since the fifth pass is the clearance of the VSS pad stubs
(7a6620c). The whole ``signoff run --record -j 12`` then ran on the ECO
database from the same commit, and the own checks ran beside it on CPUs 12
to 14, with the SPEF of the views' extraction. Synthesis, floorplan and scan
insertion wrote files identical to the fifth pass's.

.. image:: ../doc/images/routed_pass6.png

Changes from the fifth pass
---------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the VSS pad stubs stop at the VSS ring's TopMetal1 as at any other
     - TV2.b 6 where the south-east pad's stub ran onto the ring's corner
       array
   * - the crossing entry of the Gray pointer synchronizers names the
       flops' ``rd_gray*_Q`` nets too
     - one crossing unlisted after the ECO renamed a pointer flop's Q net
   * - twelve threads up to the final stage, where the fifth pass used four
     - the flow reached the final stage in 78 minutes instead of 2 hours 15

Placement gave the fifth pass's cell positions exactly, and its DEF differs
only in the stubs' shapes. From the clock trees on the results differ, and
whether the thread count or the stubs cause that was not checked. Antenna
repair took 118, 11 and 1 nets, where the fifth pass took 126, 15 and 1, and
the final stage's area report reads 2,655,006 um2 (52%) against 2,655,027
um2.

Flow
----

Global route had no overflow, and detailed routing ended with no violation
after its three antenna rounds.

.. list-table::
   :header-rows: 1

   * - ECO step
     - setup before
     - setup after
     - hold before
     - hold after
   * - round 1, func
     - -0.19
     - 0.02
     - -0.03
     - 0.05
   * - round 1, test modes
     - 0.17
     - 0.17
     - -0.37
     - 0.04
   * - round 2, func
     - 0.03
     - 0.08
     - 0.03
     - 0.05
   * - round 2, test modes
     - 0.17
     - 0.17
     - -0.14
     - 0.05

The slacks are in ns, the worst over the corners that the ECO loads, on
sign-off's extraction of each round's input. The first round inserted 101
buffers for slew and 65 hold buffers in func, 14 hold buffers and 58
antenna diodes in the test modes.

Sign-off
--------

The run did not end. One of the six extra-rule DRC runs (the deck's
``extra0``) was still going after 2 hours 40 minutes, and the run was stopped
there so that the session could close, so drc has no verdict line and the
run wrote no record row. Every other check had reported. Setup and hold are met in every mode and corner on sign-off's own
extraction (slack 63 of 63 items), and so are clock port skew (clocks 21 of
21) and slew, capacitance and fanout (electrical 28 of 28). Crossings pass
(18 of 18) with the configuration of aed1465, and so do the ``rtl``
comparison (6 of 6), LVS (27 of 27), equiv, antenna, grid, macros, the
bench, coverage and mutants. The bench's note reads ``the runs took 60 s in
all``, with b4612f9's bench.

.. list-table::
   :header-rows: 1

   * - check
     - first miss, as the tool prints it
   * - routing
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       377.000 um [...]`` (the bond pad ports, the tool's)
   * - power, ir, gatesim
     - ``the bench does not build: [...] flat.sv:60198:16: Wire inputs its own
       output, creating circular logic (wire x=x)`` (the flattened analog
       supply pads, the tool's)
   * - drc (one extra-rule run stopped unfinished)
     - ``AFil.g2``: 5 windows of 800 um around the PHY's abstract, as in the
       fifth pass. Main deck: ``Pad.fR_M2`` 667, ``Pad.fR_M3`` to
       ``Pad.fR_TM1`` 86 each, ``Pad.fR_TM2`` 110 (``Min. recommended ...
       exit length is 7.0 um``, at the bond pads). Front end, wells and five
       extra-rule runs read no marker

The main deck has no TV2.b marker now, so the stub clearance of 7a6620c
removed the fifth pass's six. What remains there are the recommended pad exit
lengths. Each marker is 4 um deep along a bond pad's inner edge, because the
metal that leaves the pad runs at the pad's full width for only 3 um. That
metal is the I/O cell's own pad pin, a 3 um strip on Metal2 to TopMetal2 at
the cell's outer edge (the kit's sg13g2_io LEF, pin ``pad``), and the bond pad
abuts it as the kit's flow platform places it. Widening the exit would mean
drawing over the I/O cell's own layout, which was not tried.

Own checks
----------

The own checks ran on the ECO database and GDS, the scan report of placement
and the views' extraction. All of them pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - 8 chains of 1022 flops, 1000 random bits each through the pads
   * - reset-x
     - 9 control outputs known from the release of a 100 ns ``rst_n``
   * - utilization
     - 51.72% (cells 997,466 um2, SRAMs 1,355,851 um2, PHY 307,200 um2 over a
       core of 5,144,504 um2), equal to sign-off's ``utilisation_pct`` from a
       ``--only lock,design,placement`` run on the same database, since the
       whole run had not written its report
   * - keepout
     - pass on the database and the GDS
   * - phy-ir
     - ``u_phy/VDD: 7.9 mV, 0.66%``, ``u_phy/VSS: 7.4 mV, 0.62%``; worst VDD
       node 21.6 mV (1.80%) at 2836.8 1360.8, worst VSS node 31.2 mV (2.60%)
       in ``dll_tx``'s CRC logic at 2928.6 790.3
   * - floorplan-final
     - pass, 0 signal nets above Metal5
   * - interface-timing
     - 231 paths met at slow and at fast

Not run on this pass: ``make signoff`` from a clean checkout (the flow ran in
a clone of b4612f9 with ``make -C flow final``, then ``eco views``). The bench in this
run is b4612f9's. The faster bench of commit 4312f11, with the one-word drain
of efcc4fe, ran in runs of its own: ``--only lock,design,bench,coverage,mutants``
passed, and ``--only design,gatesim`` on this pass's databases passed 12 of 13
items, the final netlist's build failing on the tool's row as here.
