make signoff from a clean checkout of 7689899 (Release 1.0)
==========================================================

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_CPUS=0-11 SIGNOFF_JOBS=12`` ran on
a fresh clone of commit 7689899, the release commit, with build/ empty (run
``release_7689899``, 26 December). It rebuilt the chip from synthesis to the
final stage (00:59 to 01:47), ran the ECO stage's two rounds (to 02:34), the
GDS (to 02:45) and the hand-off views (to 02:50), the whole ``signoff run``
(to about 03:27) and every own check (to 03:45): 2 hours 46 minutes in all
(9,934 s), and ``make`` ended with status 0. The flow's stage inputs are those
of the eighth pass (flow of b5a3505), at the same thread count. CI's test
command ran on a clone of the same commit beside it (three CPUs, 21 minutes)
and passed.

Repeatability
-------------

Every stage's database equals the eighth pass's to the bit: ``1_synth.v``,
``2_3_pdn.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``6_final.odb``, ``7_eco_1.odb``, ``7_eco.odb`` and
``7_eco.v`` have the same checksums, and so do the ECO rounds' reports. The
GDS and the views' GDS differ only in their time stamps (a hash that leaves
out the BGNLIB and BGNSTR dates is equal), the SPEFs only in their ``*DATE``
line and the pad list only in the path in its header; the netlist, LEF,
Liberty, SDC and interface excerpt views are the same files. The eighth pass
started from the placement of the earlier rebuild of 461c3d9, so this run is
the first from scratch with the tree stage's port registers in name order,
and it repeats that pass.

Sign-off
--------

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 1714 s
   OPEN  drc          3 of 4 items passed, 2115 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_core_cycles_per_100_words=243 bench_ack_latency_core_cycles=17
   synth_cells=30932 die_area_um2=9.2955e+06 core_area_um2=5.1445e+06
   cell_area_um2=9.9925e+05 wire_length_um=4.5805e+06 period_ns=8.333
   setup_slack_ns=0.10708 hold_slack_ns=0.014091 timed_endpoints=66003
   exceptions=34 excepted_endpoints=642 max_delays_ns=8.333
   SIGNOFF OPEN spfi_chip (not signed off): 25 passed; open: gatesim, routing,
   power, ir, drc; not applicable: frozen, rebuilt, levels, faults

Each check's status and each item's text equal those of run ``signoff_pass8``
but for the paths in them, and ``record`` passed 16 of 16 against
runs/signoff.csv, whose figures are that run's. The open rows are those of
signoff/pending: AFil.g2 in the five windows over the PHY's abstract, and the
'tool:' rows on routing, power, ir and the final netlist's gatesim, with the
same findings. So the chip is not signed off: the verdict is OPEN, not PASS.

Figures against the README
--------------------------

Every figure of the README's table was compared with this run's report and
own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - README (runs ``signoff_pass8``, ``pass8``)
     - release_7689899
   * - payload, ACK latency
     - 243, 17
     - 243, 17
   * - bench runs
     - 12 of 12; 32.8 s of simulation
     - 12 of 12; 30.2 s of simulation (differs, see below)
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.34% and 98.67%
     - the same
   * - synthesized cells, die area
     - 30,932; 9,295,520 um2
     - the same
   * - setup and hold slack
     - 0.107 ns, 0.014 ns (slack 63 of 63)
     - the same
   * - clocks, electrical
     - 21 of 21, 28 of 28
     - the same
   * - utilization
     - 51.75%
     - 51.75%
   * - scan chains
     - eight of 1022 flops, shift through every chain
     - the same
   * - power at the workload
     - 110.7 mW (VDD 49.0, IOVDD 61.7), 99.46% annotated
     - 110.7 mW (VDD 48.98, IOVDD 61.70), 99.46% annotated
   * - IR at the workload
     - VDD 1.14%, VSS 0.85%; PHY pins 0.39% and 0.36%
     - the same
   * - interface timing
     - 231 paths met at slow and at fast
     - the same, and the excerpt is the same file
   * - DRC
     - AFil.g2 in 5 windows over the PHY
     - the same
   * - LVS
     - 27 of 27
     - 27 of 27
   * - gate-level simulation
     - 49 of 49, figures 243 and 17
     - the same
   * - pad list
     - 86 pads in their groups, south row in order
     - the same

One figure differs: the bench's simulation time, 30.2 s here and 32.8 s in
``signoff_pass8``. It is the wall time of the twelve runs, which follows the
machine's load (the own checks ran on six other CPUs during
``signoff_pass8``); both lie within the specification's 40 s. The README
lists it.
