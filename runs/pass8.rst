Eighth pass, to GDS, with a partial sign-off
=============================================

Run ``pass8``: the flow of commit b5a3505 (port registers of the tree stage in
name order, ECO buffering from 85% of a driver's capacitance limit) at twelve
threads on CPUs 0 to 11, from the placed database of run ``release_461c3d9``,
whose synthesis, floorplan, scan, power grid and placement are the seventh
pass's to the bit. It ran the tree, global and detailed routing, the final
stage, the ECO's two rounds and the GDS (21:43 to 23:38). Sign-off first ran
on it without DRC, LVS and the RTL checks (run ``pass8_partial``), then whole
with ``--record`` (run ``signoff_pass8``), and the own checks and the hand-off
views ran on the same databases and extraction. It is the pass of record: the
README's figures and runs/signoff.csv are taken from it.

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
51.75%, wire length 4,580,470 um.

Whole sign-off
--------------

``signoff run signoff/spfi_chip.toml --record -j 9 -D result=...`` ran from a
clean clone of commit 7dcfef0 on CPUs 0 to 8, reading this pass's result
folder, with the PHY's abstract that the flow built the layout with copied into
the clone's build/views (run ``signoff_pass8``, 37 minutes, 00:09 to 00:46 on
26 December). It wrote runs/signoff.csv.

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 1806 s
   OPEN  drc          3 of 4 items passed, 2209 s
           fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio for
           any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3600.00, 1200.00)
           in spfi_chip, (3600.00, 1600.00) in spfi_chip, (3600.00, 1732.00)
           in spfi_chip and 2 more
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_core_cycles_per_100_words=243 bench_ack_latency_core_cycles=17
   synth_cells=30932 die_area_um2=9.2955e+06 core_area_um2=5.1445e+06
   cell_area_um2=9.9925e+05 wire_length_um=4.5805e+06 period_ns=8.333
   setup_slack_ns=0.10708 hold_slack_ns=0.014091 timed_endpoints=66003
   exceptions=34 excepted_endpoints=642 max_delays_ns=8.333
   SIGNOFF OPEN spfi_chip (not signed off): 24 passed; open: gatesim, routing,
   power, ir, drc; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 4 items: AFil.g2 in the same five windows over the PHY as in the
       seventh pass; every other main-deck and density rule clean
   * - routing, power, ir, gatesim final/build
     - the 'tool:' rows, with the seventh pass's findings word for word (the
       bond pad ports on TopMetal2; ``flat.sv:60198:16: Wire inputs its own
       output, creating circular logic``). This run is this session's retry
       of each
   * - slack, electrical, clocks, crossings
     - 63 of 63, 28 of 28, 21 of 21, 18 of 18
   * - lvs, rtl, equiv, antenna, grid, macros
     - 27 of 27, 6 of 6, 6 of 6, 1 of 1, 15 of 15, 11 of 11
   * - bench, coverage, mutants
     - 18 of 18 (32.8 s of simulation, against 27.5 s in ``signoff_pass7``,
       with the own checks running on six other CPUs); 99.34% of lines and
       98.67% of branches; mutants 28 of 30 and 20 of 20, survivors 15 and 25
   * - goals
     - 3 of 3

Against runs/signoff.csv of the seventh pass, the figures that changed are
setup slack (0.0576 to 0.1071 ns), hold slack (0.0279 to 0.0141 ns), cell
area (997,563 to 999,246 um2) and wire length (4,570,770 to 4,580,470 um);
the others are equal.

Own checks
----------

``make -f scripts/checks.mk`` for each check, on this pass's 7_eco.odb and
7_eco.gds and the extraction of ``signoff_pass8``, CPUs 9 to 14 beside the
sign-off run (utilization after it, since it reads the run's report). Every
check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan-shift
     - 8 chains of 1022 flops, 1000 random bits each through the pads
     - 91 s
   * - reset-x
     - 0 of 9 control outputs unknown 10 us after a 100 ns reset
     - 2 s
   * - gate-sim
     - 49 runs on the final netlist (12 tests from four start states, and the
       workload's activity run), all BENCH PASS; 243 core cycles per 100 words
     - 701 s
   * - power-estimate
     - 110.7 mW from Liberty (VDD 49.0, IOVDD 61.7), 99.46% of pins
       annotated; 135.7 mW with the PHY's estimated 25 mW
     - 57 s
   * - utilization
     - 51.75% (cells 999,246 um2, SRAMs 1,355,851, PHY 307,200, core
       5,144,504), sign-off's figure the same
     - 1 s
   * - keepout
     - database and GDS: no cell within 30 um of the PHY, no metal over it
       off its pins, VDDA and VSSA on their own pads only
     - 74 s
   * - phy-ir
     - VDD 13.7 mV (1.14%), VSS 10.3 mV (0.85%); PHY pins 4.7 mV (0.39%) and
       4.4 mV (0.36%)
     - 194 s
   * - floorplan-final
     - every row met, 0 signal nets with wires above Metal5
     - 53 s
   * - interface-timing
     - 231 paths at slow and at fast, 0 violated
     - 85 s

Views
-----

``make -C flow views VIEW_SIGNOFF_RUN=...`` from the pass's clone, with the
parasitics of ``signoff_pass8`` (its copy of the database equals 7_eco.odb),
wrote all 21 views in 8 minutes. runs/interface_timing.rst is its excerpt,
and doc/pad_list.rst the pad list script's table of this database.

Stricter antenna deck
---------------------

Sign-off's antenna check reads the router's view, and the kit's antenna deck
counts a driver that only a higher metal joins. The stricter copy of that deck
that 'signoff help closing' (ihp-sg13g2) gives, which counts a diode or a
driver's diffusion only where the layers up to the one judged join it, ran on this pass's 7_eco.gds by ``klayout -b -r``
(three threads on CPUs 12 to 14, 35 minutes). It marks 4 nets, each at two gate
polygons, under Ant.b on Metal4 and every layer above, with no diode that
counts:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cell
     - cumulative ratio, Metal1 to Metal4
   * - 1740.7, 1420.2
     - ``u_core.u_rx_buffer`` length mux, sg13g2_a22oi_1
     - 200.05
   * - 3453.7, 384.5
     - ``place21718`` (sg13g2_buf_1 on ``u_hin_port.pad_data_q[14]``)
     - 200.54
   * - 1935.7, 769.9
     - ``u_tx_buffer.port_data[2]``, sg13g2_sdfrbpq_2
     - 202.42
   * - 2042.6, 889.1
     - ``hold25822`` (sg13g2_dlygate4sd3_1 on ``g_credit[8].limit_q[2]``)
     - 202.68

The limit is 200. The same notes let a ratio up to 220 stand under this
stricter reading, and all four lie under 203; the flow's ``check_antennas``
passes them. They are listed, not repaired.

The picture below is drawn by flow/layout_image.py from this pass's
7_eco.def, with Metal5, TopMetal1 and TopMetal2 shown.

.. image:: ../doc/images/routed_pass8.png
