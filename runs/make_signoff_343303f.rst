make signoff from a clean checkout of 343303f (Release 1.1)
===========================================================

``make signoff`` ran on a fresh clone of commit 343303f, the release commit,
with build/ empty (run ``release_343303f``, 26 December, 13:05 to 17:35, 4
hours 30 minutes), and ended with status 0. Its design files, eco/, the
Makefiles and the sign-off configurations are those of candidate 85d859e; the
commits after that change records and documents only.

It rebuilt release 1.0 at twelve threads from synthesis to its GDS (to 15:17)
and views (to 15:20), then ran the Makefile's two branches side by side:

- release 1.0: the whole sign-off of ``spfi_chip`` on CPUs 0 to 5 (to 16:18)
  and its own checks (to 16:47);
- release 1.1: the strict antenna check on release 1.0's GDS (CPUs 12 to 14,
  to 16:13), the ECO and its GDS (to 16:24), the whole sign-off of
  ``spfi_chip_eco`` on CPUs 6 to 11 (to 17:08) with the strict check on the
  ECO's GDS beside it (to 17:10), the 21 views (to 17:11) and the own checks
  (to 17:35).

Repeatability
-------------

Every database equals that of the workspace's runs to the bit. Release 1.0:
``1_synth.v``, ``2_3_pdn.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``, ``7_eco_1.odb``,
``7_eco.odb`` (sha256 a478a644...) and ``7_eco.v``, as in run
``release_7689899``. Release 1.1: the ECO's ``7_eco.odb`` (sha256
f807c5c9...), ``7_eco.def`` and ``7_eco.v``, as in run ``eco_antenna``. Both
GDS files equal the workspace's once the dates of their BGNLIB and BGNSTR
records are left out.

Of release 1.1's 21 views, the LEF, netlist, SDCs, the PHY's views and the
interface excerpt are the same files as run ``eco_views``'s; the GDS files
differ only in their dates, the SPEFs only in their ``*DATE`` line, the pad
list and the interface reports only in the paths in their headers. The three
Liberty models hold the same 76 timing groups on 72 pins with the same values
as ``eco_views``'s and as release 1.0's, but one pin's two arcs stand in
another order in each (``hout_clk`` in the typical and fast models, ``rst_n``
in the slow one). The order of those arcs changed between runs of the same
database, so the models are repeatable as sets of arcs and not as files. The
comparison parsed each model's pins and sorted their timing groups; it showed
a difference on a copy with one changed value.

Sign-off
--------

Release 1.0 (``spfi_chip``):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 399 s
   PASS  lvs          27 of 27 items passed, 2343 s
   OPEN  drc          3 of 4 items passed, 3252 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN spfi_chip (not signed off): 25 passed; open: gatesim, routing,
   power, ir, drc; not applicable: frozen, rebuilt, levels, faults

Release 1.1 (``spfi_chip_eco``):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 460 s
   PASS  frozen       15 of 15 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 2075 s
   PASS  lvs          27 of 27 items passed, 2262 s
   OPEN  drc          3 of 4 items passed, 2618 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_core_cycles_per_100_words=243 bench_ack_latency_core_cycles=17
   synth_cells=30932 die_area_um2=9.2955e+06 core_area_um2=5.1445e+06
   cell_area_um2=9.9925e+05 wire_length_um=4.5805e+06 period_ns=8.333
   setup_slack_ns=0.10708 hold_slack_ns=0.014091 timed_endpoints=66003
   exceptions=34 excepted_endpoints=642 max_delays_ns=8.333
   SIGNOFF OPEN spfi_chip_eco (not signed off): 26 passed; open: gatesim,
   routing, power, ir, drc; not applicable: rebuilt, levels, faults

The ECO level passes one check more than in run ``signoff_eco``: that run
wrote runs/signoff.csv (``--record``), so its ``record`` was not applicable,
and here ``record`` compared the figures, 16 of 16. The open rows on both
levels are release 1.0's rows of signoff/pending: AFil.g2 in the five windows
over the PHY's abstract, and the 'tool:' rows on routing, power, ir and the
final netlist's gatesim, with the same findings. The two mutant survivors are
those of runs/release_1_0.rst. The chip is not signed off: both verdicts are
OPEN, not PASS.

Strict antenna check
--------------------

.. code-block:: text

   release 1.0's GDS:  antenna_strict: FAIL: 32 markers on 8 gate polygons  (2936 s)
   release 1.1's GDS:  antenna_strict: PASS, no marker                      (2727 s)

The ECO went on from the first verdict, as eco/Makefile's rule since 85d859e
does, and took the same four nets.

Figures against the README
--------------------------

Every figure of the README's table was compared with this run's reports and
own checks on the ECO's database:

.. list-table::
   :header-rows: 1

   * - figure
     - README (runs ``signoff_eco``, ``eco_checks``, ``eco_views``, ``strict_eco``)
     - release_343303f
   * - payload, ACK latency
     - 243, 17
     - 243, 17
   * - bench runs
     - 12 of 12
     - 12 of 12, 33.3 s of simulation (release 1.0's branch 35.7 s)
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.34% and 98.67%
     - the same
   * - synthesized cells, die area
     - 30,932; 9,295,520 um2
     - the same
   * - setup and hold slack
     - 0.107 ns, 0.014 ns
     - the same (slack 63 of 63)
   * - clock skew, slew, capacitance, fanout
     - met
     - met (clocks 21 of 21, electrical 28 of 28)
   * - utilization
     - 51.75%
     - 51.75%
   * - scan chains
     - eight of 1022 flops, shift simulated
     - the same
   * - power at the workload
     - 110.7 mW and 25 mW for the PHY
     - 110.7 mW, 99.46% annotated
   * - IR at the workload
     - VDD 1.14%, VSS 0.85%; PHY pins 0.39% and 0.36%
     - the same (the check's log equals ``eco_checks``'s)
   * - interface timing
     - 231 paths met
     - 231 paths met at slow and at fast, the same reports but for their headers' paths
   * - DRC
     - AFil.g2 in 5 windows over the PHY
     - the same
   * - LVS
     - 27 of 27
     - 27 of 27
   * - strict antenna deck
     - no marker (release 1.0: 4 nets)
     - the same, as above
   * - final netlist simulation
     - 49 of 49
     - 49 of 49, 243 and 17; the log equals ``eco_checks``'s but for times and paths
   * - pad list
     - 86 pads, south row in order
     - the same file but for the path in its header
   * - metal-only ECO
     - 0, 0, 0, 0; 4 nets rerouted; frozen 15 of 15
     - the same (goals 11 of 11)

No figure differs. The power estimate's log differs from ``eco_checks``'s only
in its run time.

What was not compared
---------------------

The sign-off reports' item texts were read for the rows above and for the
open rows, not line by line against ``signoff_eco``'s. The views' SPEFs were
compared but for their date line, not parsed.
