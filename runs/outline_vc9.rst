Outline at RTL freeze (nine VCs)
================================

Two runs set the outline. The first (``g9``) took the RTL of commit 750c694 at
``VC_COUNT`` 9, with the flow of that commit plus the power grid, scan stitch,
PHY abstract and clock tree changes that later landed from the second pass
(runs/pass2_vc8.rst), through the clock tree, repair and global route on the
plan's 4360 x 2000 um die, at four threads on CPUs 8 to 11. The second
(``o1``) placed the same RTL with the flow of main on the outline that the first
run's cell area gives, as CI does.

Cell area
---------

The area report after global route of ``g9`` reads::

    Design area 2666177 um^2 57% utilization.
      Macro                                    10 1663051.24
      Antenna cell                            291    1583.97
      Clock buffer                           2873  101121.96
      Timing Repair Buffer                   7599   79069.74
      Sequential cell                        8219  520674.74
      Multi-Input combinational cell        27117  274384.45

The standard cells (every row but the macros and the pad ring) come to
1,003,126 um2. In the second pass at eight VCs, detailed routing added 719 um2
of antenna diodes and the ECO 1,949 um2 after global route, so we take
1,005,794 um2 as the routed area. With the SRAMs and the PHY (1,663,051 um2) at
52% the core needs 5,132,394 um2, so 375 rows of 3.78 um on the fixed width of
3629.28 um, and the die becomes 4360 x 2132 um (doc/spec.rst, Floorplan).
``routed_cell_area`` in flow/settings.tcl now holds this figure. The placement
below (``o1``) was run at 374 rows, from the global-route figure alone, before
that growth was added; CI places the 375-row outline.

Global route of ``g9`` had no overflow, and clk_core read -0.09 ns of setup
(TNS -0.23 ns, ``rx_buffer`` stream count) and -0.38 ns of hold on global-route
estimates. That run's cells with the growth give 51.88% on the 375-row core.

Placement on the new outline
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 4360 x 2000 um (placement of ``g9``)
     - 4360 x 2128 um, 374 rows (``o1``)
   * - clk_core WNS
     - +0.04 ns
     - +0.48 ns
   * - PHY ``ready`` bound
     - +0.15 ns
     - +0.15 ns
   * - overflow estimate
     - 2
     - 707 (Metal4 576, Metal2 128)
   * - utilization at placement
     - 54.2%
     - 49.2%
   * - scan chains
     - eight
     - eight of 1022 flops

CI's placement of the 375-row outline (commit a1bbf6c) read clk_core +0.04 ns
(the qos account), the ready bound +0.15 ns, an overflow estimate of 12
(Metal3 11) and 49.1% utilization at placement, with chains of 1022 flops.
The floorplan check passes on both, with its utilization row now met. The
overflow estimate at placement rose on the taller core, and the congestion map
was not read for this record. Detailed routing, GDS and sign-off were not run
on the new outline.
