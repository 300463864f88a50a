Third pass: the frozen RTL at nine VCs on the frozen outline
============================================================

The RTL of commit 865418c (RTL freeze, ``VC_COUNT`` 9) went through the flow of
commit 85dffce, which holds the second pass's power grid, scan, clock tree and
ECO changes, on the 4360 x 2132 um outline: ``make -C flow eco`` at six threads
on CPUs 8 to 13, from synthesis at 04:02 to the ECO stage's GDS at 05:17. Then
``signoff run`` ran on its ECO database and GDS with every check that reads the
layout except drc and gatesim, which took over 85 minutes in the second pass and was left
out to keep the run within the day. The bench, coverage and mutants were not
repeated here, since they read only the sources and pass in CI at this RTL.
Gatesim was not run.

.. image:: ../doc/images/routed_pass3_vc9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup WNS (flow's estimate)
     - worst hold
     - overflow, router markers
     - cells and macros
   * - placement
     - +0.04 ns
     -
     - 12 (estimate)
     -
   * - clock tree and repair
     - 0.00 ns
     - +0.05 ns
     -
     -
   * - global route
     - -0.04 ns (TNS -0.11)
     - +0.04 ns
     - none
     - 2,658,397 um2
   * - detailed route
     - +0.10 ns
     - -0.34 ns
     - 0 markers
     - 2,659,169 um2
   * - ECO
     - +0.18 ns
     - -0.45 ns
     - 0 markers
     - 2,663,399 um2

The ECO database holds 1,000,348 um2 of standard cells (macros 1,663,051 um2),
so utilization on the 5,144,504 um2 core is 51.77%. The outline took 1,005,794
um2 for the routed cells (runs/outline_vc9.rst), 0.5% more than this pass
needed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - first miss, as the tool prints it
   * - lock, design, size, structure, antenna, placement, parasitics, equiv,
       corners, grid, macros, constrained, sdc, exceptions, lvs
     - pass
     -
   * - slack
     - fail
     - ``setup/func/slow_1p08V_125C: -2.6019 ns [...] rd_binary[3] [...] to
       u_core.hin_fifo_data[11]; 34 of 17545 endpoints miss``; hold -0.084 ns
       at fast (``link_rx_word[3]`` into the ``dll_rx`` queue, 4 endpoints); in
       shift mode hold -1.04 ns (hout FIFO gray synchronizer, 28 endpoints) and
       removal -0.26 ns; ``spi_miso`` output -3.18 ns in shift and capture
   * - clocks
     - fail
     - ``port_skew/func/slow_1p08V_125C/hout_refclk: 0.70126 ns (at most 0.5)``;
       clk_core port skew 1.32 ns in shift and capture (at most 1.2); hin_clk
       port skew now passes
   * - electrical
     - fail
     - 31 slew misses at slow, worst 5.49 ns on ``tx_buffer.in_valid``'s input
       (at most 2.5); 42 capacitance misses, worst 432 fF on an RX SRAM pin
       register (at most 300); an SRAM data input at 1.18 ns slew at typical
   * - crossings
     - fail
     - ``u_phy_sync.stage1 [...] must feed one flip-flop of its own clock and
       nothing else`` (a lockup latch follows it); the ``*u_fifo.storage*``
       entry matches nothing (removed since; a crossings run on this database
       then fails on the lockup latch alone)
   * - routing
     - fail
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       377.000 um``, the bond pad ports as in the second pass; no shorts or opens
   * - power, ir
     - error
     - ``flat.sv:60198:16: Wire inputs its own output, creating circular logic
       (wire x=x)``, the analog supply pads as in the second pass
   * - rtl
     - fail
     - ``1743 of 8171 registers' next states differ from the RTL:
       u_core.frame_length[0]``; 66 of 2,904 macro inputs (the retry SRAM's
       address), while equiv passes, as in the second pass; not traced
   * - lvs
     - pass
     - 27 of 27 items; the PHY, SRAMs and pad cells are black boxes
   * - drc, gatesim, bench, coverage, mutants
     - not run
     -

Causes
------

The setup miss is the hin FIFO's read pointer, which selects one of 128
halfwords. Its bit 3 drives a tree of ``sg13g2_buf_1`` cells that placement and
repair built, with slews up to 2.3 ns on sign-off's extraction, and the 128-way
mux behind it. The flow's own report at the ECO stage read +1.26 ns on the same
endpoints, so the flow's parasitics and sign-off's differ by about 3.9 ns on
this path, and the ECO repaired against the wrong figure. The next round must
read sign-off's SPEF in the ECO stage, or the RTL must register a decoded read
pointer.

The hold and removal misses in shift mode are the same test-mode clock skew
as in the second pass, now 1.32 ns against 1.2. The hout_refclk port skew is
the forwarded clock's branch against its domain, 0.70 ns against 0.5.

The run ended ``SIGNOFF FAIL spfi_chip (not signed off): 15 passed; failed:
rtl, crossings, routing, power, ir, slack, clocks, electrical``.

Project's own checks
--------------------

``make own-checks`` ran on the ECO database, its GDS and this sign-off run's
extraction, on CPUs 8 to 13.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 8 chains of 1022 flops, 1,000 random bits each, at the pads
   * - four-state reset (RTL)
     - pass, 9 of 9 control outputs known
   * - utilization
     - pass, cells 1,000,348 um2, SRAMs 1,355,851 um2, PHY 307,200 um2, core
       5,144,504 um2
   * - keep-out, database and GDS
     - fail, ``phy_txn_core[1] Metal4 at 3748.22 1776.08``: the route leaving
       the PHY's ``txn[1]`` pin overhangs it by 0.02 um inside the PHY's
       outline, as in the second pass
   * - floorplan on the final database
     - fail, the same wire
   * - IR at the PHY
     - did not run: the sign-off run gives no IR figure (the tool's netlist
       loop above)
   * - interface timing
     - pass at slow and fast, 231 paths on sign-off's extraction

What was not run
----------------

DRC and gatesim were not run on this pass. The bench, coverage and mutants
pass at this RTL in CI.
