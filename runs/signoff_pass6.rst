Whole sign-off run on the sixth pass's layout, from commit 7b3fa4d
===================================================================

The sixth pass's own sign-off run gave drc no verdict, because one part of the
kit's extra rules had not finished after 2 hours 40 minutes (runs/pass6.rst).
Commit 7b3fa4d sets ``extra_rules = false`` under ``[decks]``, which leaves the
extra rules out as a release of over 10,000 cells does. The main deck and the
density rules still run. Nothing in the RTL, constraints, views or flow
changed between b4612f9 and 7b3fa4d, so the sixth pass's databases are this
commit's too.

``signoff run signoff/spfi_chip.toml --record -j 3`` ran from a clean clone
of 7b3fa4d on CPUs 12 to 14, reading the sixth pass's result folder by ``-D
result=``. It took 78 minutes and wrote runs/signoff.csv, so the file's
figures now come from this run. The bench in it is the one of efcc4fe
(one-word drain case in ``credits``).

Result
------

``SIGNOFF OPEN spfi_chip (not signed off): 24 passed; open: gatesim, routing,
power, ir, drc``. Every open item is on signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 4 items. ``rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage
       ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3600.00,
       1200.00) in spfi_chip`` and four more windows over the PHY. The tool
       notes and does not count ``1121 markers inside black boxes, where a
       bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)``, and notes
       ``the kit's extra rules were not run``.
   * - routing
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       377.000 um`` (the bond pad ports, a 'tool:' row)
   * - power, ir, gatesim final/build
     - ``flat.sv:60198:16: Wire inputs its own output, creating circular
       logic (wire x=x)`` (the flattened analog supply pads, 'tool:' rows)
   * - slack, electrical, clocks, crossings
     - 63 of 63, 28 of 28, 21 of 21, 18 of 18
   * - lvs, rtl, equiv, antenna
     - 27 of 27, 6 of 6, 6 of 6, 1 of 1
   * - bench, coverage, mutants
     - 18 of 18; coverage 3 of 3; mutants 2 of 2 with survivors 5, 15 and 25

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass's record
     - this run
   * - setup slack (ns)
     - -0.517
     - 0.101
   * - hold slack (ns)
     - -0.027
     - 0.050
   * - cell area (um2)
     - 997,318
     - 997,466
   * - core cycles per 100 words
     - 249
     - 243
   * - timed endpoints
     - 66,001
     - 66,002

The power, ir and gatesim items were tried again with signoff 1.6d and failed
as in the fifth and sixth passes. The extra rules were not run, so five of
their six parts stand as clean only from the sixth pass, and the sixth part
has never finished on this layout.
