Whole sign-off run on the second pass
=====================================

``signoff run signoff/spfi_chip.toml -j 8`` ran whole on the ECO database and
GDS of the second pass (runs/pass2_vc8.rst, RTL of commit fdc002f at eight VCs),
on CPUs 0 to 7 with ``patience = 4``. The configuration was that of commit
52e5108. The VDD to VDDA short of the first pass is gone, and LVS passes. The
run had not ended when this record was written: one extra part of the DRC was
still running after 85 minutes. The run was stopped there, so no verdict or
report.json exists. Every other check had finished.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - first miss, as the tool prints it
   * - lock, design, size, structure, placement, antenna, equiv, bench,
       coverage, grid, macros, parasitics, corners, constrained, sdc,
       exceptions, lvs
     - pass
     -
   * - routing
     - fail
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       372.000 um``; no shorts and no opens
   * - slack
     - fail
     - setup func slow -1.20 ns (hin FIFO ``rd_binary[6]`` to
       ``hin_fifo_data[12]``, 12 endpoints); hold func fast -0.16 ns
       (8 endpoints); test modes: hold -2.83 ns (``u_wr_gray_sync`` of the hout
       FIFO, 33 endpoints), removal -2.03 ns (``rst_n`` to
       ``u_hout_sync.stage1``, 39 endpoints), ``spi_miso`` output -3.45 ns
   * - clocks
     - fail
     - port skew hin_clk 1.32 ns and hout_refclk 1.31 ns (at most 0.5) at the
       slow corner; test-mode port skew 3.64 ns (at most 1.2); clock pin slew
       710 ps at typical on 9 pins of one hin FIFO leaf
   * - electrical
     - fail
     - 61 slew misses at the slow corner, worst 3.93 ns on ``test_mode``
       (``u_phy_sync.u_test_mux/S``); 69 capacitance misses, worst
       ``scan_lockup_1_3/Q`` 575 fF (at most 300)
   * - crossings
     - fail
     - 4,960 unlisted crossings, all FIFO words (``*u_fifo.entry_data*``) and
       the core reset into the lane FIFO's gate test enables; a synchronizer's
       first stage (``u_hout_sync.stage1``, ``u_phy_sync.stage1``) feeding a
       scan lockup latch
   * - rtl
     - fail
     - ``1480 of 8050 registers' next states differ from the RTL:
       u_core.u_dll_tx.crc[0]``; 66 of 2,904 macro inputs
   * - gatesim (final), power, ir
     - error
     - ``flat.sv:55122:16: Wire inputs its own output, creating circular logic
       (wire x=x)``
   * - mutants
     - open
     - 24 of 30 caught (80%, bar 85%), the row in signoff/pending
   * - drc
     - not finished
     - main deck: no marker but the noted ``Pad.fR``; extra parts 1 to 5 and
       wells clean; density: 49 items (Metal1 to Metal5 coverage under 25% in
       800 um windows, Activ 31.4% and GatPoly 13.0% globally against 35% and
       15%, four Activ windows at the PHY under 25%); extra part 0 still running
       after an hour

Causes
------

The DRC items of the first pass at the analog via stacks (M3.b, M3.d, TM2.a,
TM2.b) and at the PHY's no-fill (GFil.i) are gone. The density items remain.
The flow fills Metal1 to TopMetal2 with the kit's script and leaves Activ and
GatPoly out, because that step of the script does not end on a die this size.
The kit's Activ fill pattern (3.4 um squares, 1 um from any NWell edge) does not
fit inside a 3.78 um row, so the free space outside the cells, about 0.45 mm2,
cannot bring Activ from 31.4% to 35%. The windows over the PHY hold only its
abstract, which carries no metal.

The nets above Metal5 are the 66 signal pads. Each port is the kit's bond pad
(bondpad_70x70) on TopMetal2, where the package wire lands, and the flow
creates it there (``PAD-0116 Creating terminal for clk_core on TopMetal2``).
The tool prints every port's centre, (105, 372) um for ``clk_core``. No routed
signal wire of the database lies above Metal5, since global and detailed
routing stop there. The specification's rule puts signals on Metal1 to Metal5
and keeps both top metals for power, which a bond pad cannot follow. The check
is wrong for pad ports, so this stays open as a fault of the tool.

The ``x = x`` loop is in the bench's flattened netlist, which the tool writes
from the final database. The four analog supply pads (``u_pad_phy_vdda_0`` and
``_1``, ``u_pad_phy_vssa_0`` and ``_1``) have their only pin on VDDA or VSSA,
and the tool writes each as ``assign n_so448 = n_so448``. Verilator refuses
it, so gatesim of the final netlist, power and IR did not run, and neither did
the project's IR check at the PHY, which reads sign-off's IR output.

The port skew counts each port register from the mean arrival of all the
registers of its clock. The flow had aligned the host branches to estimates,
and the extraction put both domains about 1.3 ns later than the tree stage
saw. The ECO stage now aligns each branch to its domain's mean on the
extraction, see below. The test-mode figure is the hin FIFO's deep tree on
clk_core in the test modes, up to 8.0 ns against a mean of 4.38 ns. The same
skew gives the test-mode hold and removal misses, which the test-mode hold
repair of the tree stage fixed on estimates only.

The electrical misses are the ``test_mode`` net, which the ECO's repair_design
buffered from 9.4 ns of slew to 3.9 ns but not within the 2.5 ns limit, and the
lockup latches, each placed at the flop before it and driving a long wire to
the next flop of the chain.

The crossings table named the FIFO words by an older register name, which the
commit that adds this record corrects. The first stages that feed a lockup
latch need the stitcher to follow every synchronizer's first stage with its
own second stage, which it does not yet do.

The rtl misses are not understood yet. Equivalence of the final netlist to the
synthesized one passes, so the difference lies between the synthesized netlist
and the RTL as the tool reads it, and the tool reports it from random cycles.

A second ECO (commit f2b0ca9) aligns the host branches to their domains' means
on the extraction. Sign-off's timing group alone then passes the hout_refclk
port skew at every corner and leaves hin_clk at 0.60 ns at the slow corner,
setup at -0.61 ns (runs/pass2_vc8.rst, last section). It has not had a whole
run.

Project's own checks
--------------------

``make own-checks`` targets on the same build (``CHECK_DB`` build/flow/7_eco.odb,
``SIGNOFF_DIR`` this run), on CPUs 6 and 7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 8 chains of 992 to 993 flops, 1,000 random bits each
   * - interface timing
     - pass at slow and fast on sign-off's extraction, 231 paths; PHY ``ready``
       bound +0.159 ns at slow (the first pass missed it by 0.16 ns)
   * - floorplan
     - one miss, the keep-out wire below; utilization open at 56.3%
   * - keep-out
     - fail, ``phy_txn_core[1] Metal4 at 3748.22 1643.78``: the route leaving
       the PHY's ``txn[1]`` pin overhangs the pin by 0.02 x 0.36 um inside the
       PHY's outline; the GDS part sees the same shape
   * - four-state reset
     - fail, Icarus refuses the arrays of structs that ``qos_scheduler`` now
       fills (``cannot be implicitly cast to the target type`` at
       qos_scheduler.sv:270), which no rewrite of the check covers yet
   * - PHY IR drop
     - fail, sign-off's IR did not run
   * - utilization
     - not judged, the run's report.json is not written yet; the floorplan
       check counts 56.3% (cells 963,829 um2, macros 1,663,051 um2, core
       4,664,351 um2) against 52%

Not run or unchecked: power, IR and gatesim of the final netlist (the loop
above); the hand-off views of the ECO database.
