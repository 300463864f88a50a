make signoff from a clean checkout of 47b8e39 (Release 1.2)
===========================================================

``make signoff`` ran on a fresh clone of commit 47b8e39, the release 1.2
commit, with build/ empty (run ``release_47b8e39``, 27 December, 00:07 to
03:04, 2 hours 57 minutes), and ended with status 0. The commits after 47b8e39
change records and documents only.

It rebuilt release 1.0 at twelve threads from synthesis to its GDS and views
(to 01:21), with release 1.2's patched copy, synthesis and proofs beside it
on CPUs 12 to 14, then release 1.1's ECO after the strict antenna check on
release 1.0's GDS (GDS at 01:52). The three levels' branches then ran side by
side:

- release 1.0: the whole sign-off of ``spfi_chip`` on CPUs 0 to 3 and its own
  checks (to 02:45);
- release 1.1: the whole sign-off of ``spfi_chip_eco`` on CPUs 4 to 7 with the
  strict antenna check on its GDS beside it, its views and own checks (to
  02:49);
- release 1.2: the ECO on release 1.1's database and its GDS, the whole
  sign-off of ``spfi_chip_eco_fct`` on CPUs 8 to 10 with the strict antenna
  check beside it, its views and own checks (GDS at 02:10, sign-off to 02:50, own checks and strict antenna check to 03:04).

Repeatability
-------------

Every database equals that of this session's workspace runs to the bit:
release 1.0's ``1_synth.v``, ``2_3_pdn.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``, ``7_eco.odb`` (sha256
a478a644...) and ``7_eco.v``, as in runs ``rebuild_fct`` and
``release_343303f``; release 1.1's ``7_eco.odb`` (f807c5c9...), ``7_eco.def``
and ``7_eco.v``; and release 1.2's synthesized netlist, placed database, scan
report, net list, ``7_eco.odb`` (e8cf195e...), ``7_eco.def`` and ``7_eco.v``,
as in run ``eco_fct``. The proofs gave the same verdicts as in runs/eco_fct.rst
(take_w12, due_w12, resend_w12 and change_w12 PASS; take_w11, take_release11
and change72_w12 FAIL at their bounds' assertions).

The GDS files and views were not compared with the workspace's in this run.

Sign-off
--------

Release 1.0 (``spfi_chip``) and release 1.1 (``spfi_chip_eco``), with the
settings that the levels now share in signoff/spfi_chip_common.toml, gave
their recorded verdicts:

.. code-block:: text

   spfi_chip:      PASS lvs 27 of 27, OPEN drc 3 of 4, PASS goals 3 of 3, PASS record 16 of 16
                   SIGNOFF OPEN spfi_chip (not signed off): 25 passed; open: gatesim, routing,
                   power, ir, drc; not applicable: frozen, rebuilt, levels, faults
   spfi_chip_eco:  PASS frozen 15 of 15, PASS lvs 27 of 27, OPEN drc 3 of 4, PASS goals 11 of 11,
                   PASS record 16 of 16
                   SIGNOFF OPEN spfi_chip_eco (not signed off): 26 passed; open: gatesim, routing,
                   power, ir, drc; not applicable: rebuilt, levels, faults

The strict antenna check on release 1.0's GDS failed as expected (32 markers
on 8 gate polygons, the four nets of runs/eco_antenna.rst), and the ECO went
on from that verdict.

Release 1.2 (``spfi_chip_eco_fct``) ended with the same checks and figures
as run ``signoff_fct``, and ``record`` compared its 14 recorded figures:

.. code-block:: text

   PASS bench 18 of 18, coverage 3 of 3, mutants 2 of 2, equiv 6 of 6, rtl 6 of 6,
        frozen 11 of 11, slack 63 of 63, lvs 27 of 27, goals 8 of 8, record 16 of 16
   OPEN drc 3 of 4, routing 4 of 5, power, ir, gatesim 12 of 13
   figures: bench 243 and 19, synth_cells 30988, cells added 16, removed, resized and
   moved 0, nets rerouted 46, utilisation 51.75%, setup 0.107082 ns, hold 0.014091 ns
   SIGNOFF OPEN spfi_chip_eco_fct (not signed off)

The open rows on all three levels are release 1.0's rows of signoff/pending.

Figures against the README
--------------------------

Every sign-off figure of the README's table was compared with this run's
reports: payload 243, ACK latency 19, 12 of 12 bench runs, mutants 28 of 30
and 20 of 20, coverage 99.35% and 98.68%, 30,988 synthesized cells, the die
area, setup 0.107 ns and hold 0.014 ns, clocks and electrical met, DRC on
AFil.g2 in the five windows over the PHY, LVS 27 of 27, and the ECO's 16 cells
and 46 nets with frozen 11 of 11. None differs. The proofs gave the README's
verdicts.

What was not compared
---------------------

* Release 1.2's own checks all passed in this run ("own checks passed",
  scan shift through chains of 1022 to 1023 flops, 49 gate-level runs, 110.7
  mW at 99.46% annotated, utilization 51.75%), and the strict antenna check on
  its GDS passed with no marker. Their logs were not compared line by line
  with those of runs ``fct_checks`` and ``strict_fct``.
* The GDS files, views, SPEFs and Liberty models against the workspace's.
* Release 1.0's and 1.1's own checks passed ("own checks passed" for both, and
  the strict antenna check on release 1.1's GDS passed), but their logs were
  not compared line by line with the records of runs ``eco_checks`` and
  ``release_343303f``.
