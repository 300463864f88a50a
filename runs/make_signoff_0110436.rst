make signoff from a clean checkout of 0110436 (release 1.1 candidate)
=====================================================================

``make signoff`` ran on a fresh clone of commit 0110436 with build/ empty (run
``release_0110436``, 26 December, from 08:40). It rebuilt release 1.0 at twelve
threads from synthesis to its views (to 10:51), then started its two branches
side by side. Release 1.0's branch passed. Release 1.1's branch stopped at its
first step on a fault of eco/Makefile, so this run does not show a clean
rebuild of release 1.1. make ended with status 2.

Release 1.0
-----------

Every stage's database equals that of run ``release_7689899`` to the bit:
``1_synth.v``, ``2_3_pdn.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``6_final.odb``, ``7_eco_1.odb``, ``7_eco.odb`` (sha256
a478a644...) and ``7_eco.v``, and the GDS too once the dates of its BGNLIB and
BGNSTR records are left out. The whole sign-off ran on CPUs 0 to 5 (10:52 to
11:34) and the own checks after it (to 12:01):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 517 s
   PASS  lvs          27 of 27 items passed, 2200 s
   OPEN  drc          3 of 4 items passed, 2545 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN spfi_chip (not signed off): 25 passed; open: gatesim, routing, power, ir, drc; not applicable: frozen, rebuilt, levels, faults
   ...
   own checks passed

So release 1.0 still rebuilds as released, with the top Makefile that runs
both levels.

Release 1.1
-----------

The ECO branch first runs the strict antenna check on release 1.0's GDS,
whose markers make the check fail, as they must. The check printed its
verdict, but make returns status 2 for a failed target, and the recipe took
any status above 1 for a run that could not be judged:

.. code-block:: text

   antenna_strict: FAIL: 32 markers on 8 gate polygons
   make[3]: *** [scripts/checks.mk:123: antenna-strict] Error 1
   eco: the strict antenna check of release 1.0 did not run
   make[2]: *** [Makefile:56: .../build/eco/antenna_release/antenna_strict.lyrdb] Error 1
   make[2]: *** Deleting file '.../build/eco/antenna_release/antenna_strict.lyrdb'

.DELETE_ON_ERROR then removed the deck's report, so the ECO had no input and
its sign-off had no database. We stopped that branch at 11:41. In the
workspace the rule had not run, because its report was copied there from run
``strict_release10``, so the fault showed only here.

Commit 85d859e takes the check's own verdict instead of make's status: the
ECO goes on when verdict.log holds ``FAIL: N markers on`` or ``PASS, no
marker``, and stops on any other line. The rule was tried in a scratch
Makefile with the status forced to fail, on a verdict with markers (goes on),
one with no marker (goes on) and one of a report that could not be parsed
(stops).

The ECO branch of 85d859e was started again at 11:42 in the same clone,
whose release 1.0 databases are those above (``make signoff-eco``). Its
strict check on release 1.0 failed with the same 32 markers (44 minutes,
beside the other branch's own checks), and the ECO went on from that verdict.
The ECO's database, DEF and netlist equal those of the workspace run
``eco_antenna`` to the bit (7_eco.odb sha256 f807c5c9...), and so does its
report, and its GDS equals the workspace's once the dates are left out. The
branch had started its sign-off when this record was written, and the run
stops with the session, so its sign-off, views and own checks are not part of
it. A whole ``make signoff`` from a clean checkout of the release
1.1 commit has still to run.

That run is ``release_343303f``, on the release commit 343303f
(runs/make_signoff_343303f.rst).
