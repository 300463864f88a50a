Eighth pass, to GDS, with a partial sign-off
=============================================

Run ``pass8``: the flow of commit b5a3505 (port registers of the tree stage in
name order, ECO buffering from 85% of a driver's capacitance limit) at twelve
threads on CPUs 0 to 11, from the placed database of run ``release_461c3d9``,
whose synthesis, floorplan, scan, power grid and placement are the seventh
pass's to the bit. It ran the tree, global and detailed routing, the final
stage, the ECO's two rounds and the GDS (21:43 to 23:38). Sign-off ran on it without DRC, LVS and the RTL
checks. It is not a pass of record, and the README's figures are not
taken from it.

Repeatability
-------------

``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb`` and
``6_final.def`` have the same checksums as in run ``release_461c3d9``. The
tree stage now builds the hin port branch first because its registers come
first by name; in that rebuild it came first by address. The seventh pass had
built the hout branch first. Two runs of the new order from the same placed
database have not been compared, so that the order is now fixed is argued from
the script (flow/clock_trees.tcl), not shown by a repeat.

ECO
---

.. list-table::
   :header-rows: 1

   * - round
     - buffers at drivers (slew, or 85% of the capacitance limit)
     - setup / hold after repair, before routing (ns)
   * - 1, on 6_final
     - 98 (27 in the rebuild, over the limit only)
     - 0.02 / 0.05
   * - 2, on 7_eco_1
     - 8 (1 in the rebuild)
     - 0.10 / 0.05

Sign-off, three checks
----------------------

``signoff run signoff/spfi_chip.toml --only electrical,slack,clocks -D
stage=7_eco -j 3`` on CPUs 12 to 14, 7 minutes:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 221 s
   PASS  slack        63 of 63 items passed, 222 s
   PASS  clocks       21 of 21 items passed, 434 s
   figures: period_ns=8.333 setup_slack_ns=0.10708 hold_slack_ns=0.014091
   SIGNOFF PARTIAL spfi_chip (not signed off): 3 passed

Setup slack is 0.107 ns (func, slow) and hold slack 0.014 ns (capture and
shift, slow; 0.040 ns at fast).

Every check of the layout but DRC and LVS then ran (run ``pass8_partial``,
``-j 12`` on CPUs 0 to 11, 5 minutes), leaving out also the RTL checks
(bench, coverage, mutants, rtl), whose RTL is the seventh pass's:

.. code-block:: text

   --only lock,design,size,structure,placement,equiv,crossings,power,ir,antenna,
          parasitics,grid,slack,corners,clocks,constrained,exceptions,sdc,macros,
          routing,gatesim,electrical,goals
   SIGNOFF FAIL spfi_chip (not signed off): 18 passed; failed: goals; open:
   gatesim, routing, power, ir; not run: bench, coverage, mutants, rtl, frozen,
   drc, lvs, rebuilt, levels, faults, record

The open rows are the tool rows of signoff/pending, with the seventh pass's
findings. ``goals`` failed on 2 of its 3 items only because the bench, which
measures the throughput and ACK latency figures, was left out of this run
('this run measured no figure bench_core_cycles_per_100_words'); its outline
item passed. Cell area is 999,246 um2 (997,550 in the rebuild), utilization
51.75%, wire length 4,580,470 um. DRC, LVS, the RTL checks, the hand-off views
and the own checks were not run on this pass.

The picture below is drawn by flow/layout_image.py from this pass's
7_eco.def, with Metal5, TopMetal1 and TopMetal2 shown.

.. image:: ../doc/images/routed_pass8.png
