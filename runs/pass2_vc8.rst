Second pass to GDS at eight VCs
===============================

The RTL of commit fdc002f at eight VCs went through every stage of the flow,
from synthesis to the ECO stage and its GDS, with six threads on CPUs 0 to 5.
The flow is that of commit 13d252f up to the final stage, and the ECO stage and
its GDS are those of commit 7194ded. Three runs before it were stopped at the
tree or global route stage because their results called for the fixes below,
and each of those fixes is in this run. A second ECO of commit f2b0ca9 ran on
the same final database afterwards (last section).

What changed since the first pass
---------------------------------

Power grid. The first pass shorted VDD to VDDA on TopMetal2 at (4020, 1206) um.
pdngen joins the core ring to the core supply pins of every pad, and on the
east edge one of those straps (to ``u_pad_phy_txn_3``) lay on TopMetal2 at
exactly the height of the PHY's VDDA pin, where the analog wire crosses the same
gap. The strap is now removed with its vias. The pad still gets VDD through the
pad ring, and check_power_grid passes on all four supplies::

    Removed VDD pad strap at 4006.06 1201.33 um, TopMetal2
    Removed VDD pad strap at 4006.06 1201.33 um, via
    Removed VDD pad strap at 4006.06 1201.33 um, via
    [INFO PSM-0040] All shapes on net VDD are connected.

The first pass's DRC also marked the ends of the analog via stacks (25 M3.b,
72 M3.d, 4 TM2.a, 3 TM2.b), where the wires stop at the stack's centre and half
of the end array's enclosures stood alone. Every stack now has a 4 um patch on
each of its layers. The PHY abstract's GatPoly no-fill shape, 640 x 480 um,
broke GFil.i (at most 400 um on a side), and is now drawn in four tiles.

Scan. The stitcher now treats a falling-edge flop as a tree of its own, so a
lockup latch goes ahead of ``spi_miso``'s flop, and every chain ends on the
register of its scan-out pad. The floorplan check applies the same rule and
fails the old stitch (a placement of the RTL of commit 32f3071 with the first
pass's stitcher)::

    MISS scan chain 5                 977 flops from u_pad_hin_data_5 to u_pad_hout_data_5, 1 tree changes without a lockup latch

Clock trees. The host port registers have their own branches, the early
leaves of clk_core and hin_clk are delayed toward the median, the test inputs
of the domain muxes are fed from the clk_core tree, clock pins over 130 ps get
stronger drivers, and a second hold repair runs under the test-mode
constraints (doc/flow.rst, section on clock trees). Repair ignores ``scan_en``'s
own paths, on which it had spent seven minutes of setup repair and several
hundred hold cells.

ECO stage. The final stage's extraction showed misses that the global-route
estimates did not. The ECO stage repairs on that extraction, and also buffers
``test_mode``, a constant in every mode and so never buffered before. Its net
reaches a mux at every domain root and reset synchronizer, and read 9.4 ns of
slew after global routing.

Results by stage
----------------

Timing is the flow's own, with the slow and fast corners loaded together and
``hout_data`` left out (doc/flow.rst). Up to global routing it rests on
estimated parasitics, after that on the extraction of the final stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - other
   * - placement (ideal clocks)
     - +0.12 ns
     - 0
     - not judged
     - overflow estimate 1,373 (Metal4 990, Metal2 378)
   * - tree, before repair
     - +0.14 ns
     - 0
     - 1,011 endpoints, repaired to +0.05 ns
     - test-mode hold -0.76 ns, repaired to +0.05 ns
   * - global route
     - -0.05 ns
     - -0.09 ns
     - -0.03 ns
     - no overflow, 0 antenna pin violations
   * - detailed route
     - 0.00 ns (estimate)
     - 0
     - -0.56 ns (estimate)
     - 0 router markers, antenna 105 nets, then 6, then 2
   * - final, extracted
     - -2.02 ns
     - -42.60 ns
     - -0.25 ns
     - 309 slew misses listed, worst on ``test_mode``
   * - ECO, sign-off's extraction
     - -1.20 ns
     - 12 endpoints, -5.22 ns
     - -0.16 ns (fast)
     - router clean, antenna clean, 476 nets routed again

The worst setup path of the final stage runs from the hin FIFO read pointer
(``rd_binary[2]``) into the read mux register ``hin_fifo_data[1]``, 13.91 ns
against 11.89 ns required. The hin_clk tree also came out slower on the
extraction than on the estimate, with the clock mux driving 0.51 pF at
1.61 ns of slew and its registers between 3.9 and 7.5 ns.

Clock figures
-------------

Arrivals at the slow corner with the final stage's extraction, from a session
of one corner each (scripts that read the flow's database, not sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (sign-off)
     - this pass, final stage
   * - hout_refclk port registers, spread
     - 2.64 to 4.25 ns, 0.91 ns from the mean
     - 2.49 to 2.62 ns
   * - hin_clk port registers, spread
     - not recorded
     - 3.90 to 4.09 ns
   * - clk_core registers
     - 2.8 to 4.4 ns
     - 2.97 to 4.48 ns (p10 3.56, p90 4.23)
   * - clock pins above 150 ps at typical
     - 20, worst 728 ps
     - 10, worst 790 ps, all on one hin FIFO pointer leaf

The whole sign-off run on the ECO database is runs/signoff_pass2.rst. It found
that sign-off counts each port register from the mean of all its clock's
registers, where the tree stage had aligned the branches to estimates, so the
host port registers were 1.3 ns ahead of their domains on the extraction.

Second ECO
----------

The ECO stage of commit f2b0ca9 delays each host port branch at its root to
its domain's mean on the final extraction and gives the clock pins over 130 ps
a larger or a nearby driver::

    Port branch of u_core.u_hin_clk_mux.u_cell: 4.00 ns, domain mean 4.74 ns, 2 delay cells
    Port branch of u_core.u_hout_clk_mux.u_cell: 2.56 ns, domain mean 4.25 ns, 4 delay cells
    ECO clock pin slew: 5 drivers sized up, 7 buffers beside their pins

It ran by hand on a copy of the final database, with the commands of the
``eco`` target, and sign-off's timing group alone ran on it (``--only timing
-D result=...``). From that run:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of the whole run
     - second ECO
   * - setup, func, slow
     - -1.20 ns, 12 endpoints
     - -0.61 ns, 7 endpoints
   * - hold, func
     - -0.16 ns (fast), 8 endpoints
     - -0.15 ns (slow, ``hin_data[10]``), -0.12 ns (fast, 6 endpoints)
   * - port skew hout_refclk, slow
     - 1.31 ns
     - within 0.5 ns at every corner
   * - port skew hin_clk, slow
     - 1.32 ns
     - 0.60 ns (typical and fast within 0.5 ns)
   * - clock pin slew at typical
     - 710 ps, 9 pins
     - 267 ps, 6 pins
   * - test-mode port skew, slow
     - 3.64 ns
     - 3.45 ns
   * - slew misses, slow
     - 61
     - 89, worst ``test_mode`` at 5.3 ns

Not run or unchecked: the second ECO has had no DRC, LVS or other whole-run
check; the hand-off views of either ECO database (the views target still reads
the final stage's).
