make signoff from a clean checkout of 7b3fa4d
==============================================

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_CPUS=0-11 SIGNOFF_JOBS=12`` ran on
a fresh clone of commit 7b3fa4d with an empty home folder. It rebuilt the chip
from synthesis to the final stage (03:49 to 05:03), ran the ECO stage's two
rounds, the GDS and the hand-off views (to 06:28), the whole ``signoff run``
(to 07:11) and every own check (to 07:22), 3 hours 33 minutes in all. The
flow's inputs are the sixth pass's, at the same thread count.

The rebuild is the sixth pass to the bit. ``1_synth.v``, ``3_place.def``,
``6_final.def``, ``6_final.odb``, ``7_eco_1.odb``, ``7_eco.odb``, ``7_eco.v``
and ``7_eco.def`` have the same checksums as in the sixth pass's result
folder, and ``7_eco.gds`` differs only in the time stamps of its library and
structure records. The sixth pass's picture (doc/images/routed_pass6.png)
and flow figures therefore stand for this run.

Sign-off
--------

``SIGNOFF FAIL spfi_chip (not signed off): 24 passed; failed: record; open:
gatesim, routing, power, ir, drc``. Every check but ``record`` gave the same
items and figures as the run of runs/signoff_pass6.rst. ``record`` compared
the figures with runs/signoff.csv as 7b3fa4d holds it, which was still the
fourth pass's:

.. code-block:: text

   fail bench_core_cycles_per_100_words: 243, recorded as 249 (within 4.98)
   fail excepted_endpoints: 640, recorded as 638 (within 0.02)
   fail setup_slack_ns: 0.10073, recorded as -0.51678 (within 0.167)

Commit b23499f replaced that file with the figures of runs/signoff_pass6.rst,
which are this run's too, so ``record`` was not run against the new file.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - pass, 8 chains of 1022 flops, 1000 random bits each
   * - reset-x
     - pass, 9 control outputs known for 10 us after a 100 ns ``rst_n``
   * - utilization
     - pass, 51.72%
   * - keepout
     - pass on the database and the GDS
   * - phy-ir
     - pass, ``u_phy/VDD`` 0.66%, ``u_phy/VSS`` 0.62%, worst nodes VDD 1.80%
       and VSS 2.60%
   * - floorplan-final
     - pass, 0 open
   * - interface-timing
     - pass, 231 paths at slow and at fast

``make`` ended with status 2, because the sign-off command failed on
``record``.
