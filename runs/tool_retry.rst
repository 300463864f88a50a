Tool rows retried
=================

The four checks on signoff/pending whose reason starts with 'tool:' ran again
with signoff 1.6d on the sixth pass's databases:

.. code-block:: sh

   signoff run signoff/spfi_chip.toml --only routing,power,ir,gatesim \
     -D result=SIXTH_PASS_RESULTS --out OUT -j 3

on CPUs 12 to 14, 11 minutes. The verdict was ``SIGNOFF PARTIAL spfi_chip (not
signed off): 0 passed; open: gatesim, routing, power, ir``, with the same
findings as the whole run of 7b3fa4d:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 134 s
           error run: the bench does not build: %Error: .../activity/flat.sv:60198:16:
           Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  gatesim      12 of 13 items passed, 570 s
           error final/build: the bench does not build: ... flat.sv:60198:16 ...
   OPEN  routing      4 of 5 items passed, 461 s
           fail top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000 377.000 um, ...

ir failed on the same activity bench as power. Each row stays open as it was.

Retried on the seventh pass
---------------------------

The same command ran again with signoff 1.6d on the seventh pass's result
folder (flow of 01dc310), on CPUs 12 to 14, 8 minutes 45 seconds (run
``tool_retry7``, from commit 461c3d9's configuration):

.. code-block:: text

   SIGNOFF PARTIAL spfi_chip (not signed off): 0 passed; open: gatesim, routing, power, ir
   OPEN  power        0 of 1 items passed, 244 s
           error run: the bench does not build: %Error: .../activity/flat.sv:60198:16:
           Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  ir           0 of 1 items passed, 244 s
           error run: the bench does not build: ... flat.sv:60198:16 ...
   OPEN  routing      4 of 5 items passed, 414 s
           fail top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000 377.000 um, ...
   OPEN  gatesim      12 of 13 items passed, 522 s
           error final/build: the bench does not build: ... flat.sv:60198:16 ...

The findings are those of the sixth pass's retry. Each row stays open with its
own check standing in.

Retried on the eighth pass
--------------------------

The same command ran on 2026-12-26 with signoff 1.6d on the eighth pass's
result folder (flow of b5a3505, the databases of Release 1.0), on CPUs 12 to
14, 9 minutes 10 seconds (run ``tool_retry8``, from commit 7dcfef0's
configuration):

.. code-block:: text

   SIGNOFF PARTIAL spfi_chip (not signed off): 0 passed; open: gatesim, routing, power, ir
   OPEN  power        0 of 1 items passed, 111 s
           error run: the bench does not build: %Error: .../activity/flat.sv:60198:16:
           Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  ir           0 of 1 items passed, 111 s
           error run: the bench does not build: ... flat.sv:60198:16 ...
   OPEN  routing      4 of 5 items passed, 446 s
           fail top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000 377.000 um, ...
   OPEN  gatesim      12 of 13 items passed, 548 s
           error final/build: the bench does not build: ... flat.sv:60198:16 ...

The findings are those of the sixth and seventh passes' retries. Each row stays
open with its own check standing in.

Retried on release 1.1
----------------------

The whole sign-off of the ECO level ``spfi_chip_eco`` on release 1.1's
database (run ``signoff_eco``, signoff 1.6d, 2026-12-26, runs/eco_antenna.rst)
ran the same four checks again:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 232 s
           error run: the bench does not build: %Error: .../activity/flat.sv:60198:16:
           Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  ir           0 of 1 items passed, 232 s
   OPEN  gatesim      12 of 13 items passed, 384 s
           error final/build: the bench does not build: ... flat.sv:60198:16 ...
   OPEN  routing      4 of 5 items passed, 538 s
           fail top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000 377.000 um, ...

The findings are the same, and the ECO level's rows stay open with the same
own checks standing in, run on its database.

Retried alone on release 1.1
----------------------------

The same command ran on 2026-12-26 from 13:05 with signoff 1.6d on the ECO
level and release 1.1's database (run ``tool_retry_eco``, configuration of
commit 343303f, CPUs 12 to 14, 9 minutes 4 seconds):

.. code-block:: sh

   signoff run signoff/spfi_chip_eco.toml --only routing,power,ir,gatesim \
     -D result=build/eco --out OUT -j 3

.. code-block:: text

   SIGNOFF PARTIAL spfi_chip_eco (not signed off): 0 passed; open: gatesim, routing, power, ir
   OPEN  power        0 of 1 items passed, 245 s
           error run: the bench does not build: %Error: .../activity/flat.sv:60198:16:
           Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  ir           0 of 1 items passed, 245 s
           error run: the bench does not build: ... flat.sv:60198:16 ...
   OPEN  routing      4 of 5 items passed, 421 s
           fail top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000 377.000 um, ...
   OPEN  gatesim      12 of 13 items passed, 541 s
           error final/build: the bench does not build: ... flat.sv:60198:16 ...

The findings are unchanged, and each row stays open with its own check
standing in.
