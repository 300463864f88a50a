make signoff from a clean checkout of 461c3d9
==============================================

``make signoff THREADS=12 CPUS=0-11 SIGNOFF_CPUS=0-11 SIGNOFF_JOBS=12`` ran on
a fresh clone of commit 461c3d9, the release candidate, with build/ empty (run
``release_461c3d9``). It rebuilt the chip from synthesis to the final stage
(18:33 to 19:32), ran the ECO stage's two rounds (to 20:21), the GDS and the
hand-off views (to 20:37), the whole ``signoff run`` (to 21:16) and every own
check (to 21:41), 3 hours 8 minutes in all. The flow's stage inputs are those
of the seventh pass (flow of 01dc310), at the same thread count.

It is not a release. Sign-off failed on ``electrical``, which the seventh pass
passed, and the layout is not the seventh pass's.

Where the rebuild left the seventh pass
---------------------------------------

``1_synth.v``, ``2_3_pdn.odb`` and ``3_place.def`` have the seventh pass's
checksums. ``4_cts.odb`` does not. Its DEF holds the same cells at the same
places with the same connections; one clock-slew buffer is named
``clock_slew_43484_0`` where the seventh pass has ``clock_slew_45951_0``, and
the members of one placement group are listed in another order. The tree
stage's reports (timing, skew, clock, area, test-mode hold) are the same to the
byte, and so are the global-route reports.

The cause is in flow/clock_trees.tcl: the port branches' registers were put in
order by ``lsort -unique`` on their odb handles, whose text holds each object's
address. The order in which the hin and hout port branches were built, and so
the instance numbers of the cells that the tree stage adds, followed the
addresses of that run. Commit 3bc11fa's rebuild, started the session before,
happened to match the seventh pass to the bit through global routing; this one
did not. Detailed routing then took another course: 684 antenna cells against
688, a design area of 2,655,006 um2 against 2,655,027 after routing.

Sign-off
--------

``SIGNOFF FAIL spfi_chip (not signed off): 24 passed; failed: electrical;
open: gatesim, routing, power, ir, drc; not applicable: frozen, rebuilt,
levels, faults``. The open rows are the seventh pass's, with the same
findings (AFil.g2 in 5 windows over the PHY's abstract, the first three listed
at the same places; the tool rows of signoff/pending). The failure:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 270 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_core.u_rx_buffer.g_pin[2].pin_q[18]_sg13g2_dfrbpq_1_Q/Q 325.1 fF (at most 300)
           (the same pin in shift and capture)

That net carries a register's output to a mux and, as scan data, to a register
of the QoS scheduler. In the extraction that the ECO's second round read its
wires came to 0.2457 in the file's units of 1.12 pF, about 285 fF with its
pins. The second round's detailed routing and antenna repair routed it again
and added two diodes (``ANTENNA_748``, ``ANTENNA_749``); sign-off's extraction
of the result gives 0.2826, 325 fF with its pins. The ECO round reads no
extraction after its own routing, so it did not see the net cross its limit.

Figures against the seventh pass (run ``signoff_pass7``):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_pass7
     - release_461c3d9
   * - setup slack (ns, func slow)
     - 0.058
     - 0.111
   * - hold slack (ns, capture and shift slow)
     - 0.028
     - 0.034
   * - cell area (um2)
     - 997,563
     - 997,550
   * - wire length (um)
     - 4,570,770
     - 4,573,742
   * - utilization
     - 51.72%
     - 51.72%
   * - placed cells
     - 48,412
     - 48,399
   * - excepted endpoints
     - 642
     - 642
   * - DRC
     - AFil.g2, 5 windows
     - AFil.g2, 5 windows
   * - LVS
     - 27 of 27
     - 27 of 27
   * - electrical
     - 28 of 28
     - 25 of 28 (one pin, 325.1 fF)
   * - bench, coverage, mutants
     - 243 and 17; 99.34% and 98.67%; 28 of 30
     - the same
   * - RTL simulation time
     - 27.5 s
     - 34.6 s

``record`` passed 16 of 16 against runs/signoff.csv, whose figures are the
seventh pass's, within its tolerances.

Interface timing (views)
------------------------

Every one of the 231 paths met at slow and at fast. The worst slacks moved by
a few picoseconds, except the host input's setup at slow, 0.092 ns against the
seventh pass's 0.035 ns (runs/interface_timing.rst keeps the seventh pass's
excerpt).

Own checks
----------

Every own check passed with the seventh pass's figures: scan shift through
the 8 chains of 1022 flops; 9 control outputs known after a 100 ns ``rst_n``;
49 gate-level runs of the bench on the final netlist with 243 core cycles per
100 words; power 110.6 mW from Liberty (VDD 48.94 mW, IOVDD 61.70 mW) plus
25 mW for the PHY, 99.51% of pins annotated; utilization 51.72%; keep-outs on
the database and the GDS; IR at the workload VDD 1.14%, VSS 0.85%, PHY pins
0.39% and 0.36%; floorplan check 0 open; interface timing 231 paths met at slow
and at fast. ``make`` ended with status 2, because the sign-off command failed
on ``electrical``.

The ECO margin tried on this rebuild
------------------------------------

Run ``eco_margin_trial``: the ECO's second round alone, with the eco.tcl of
commit b5a3505 (drivers buffered from 85% of their capacitance limit), on
this rebuild's first-round database 7_eco_1.odb and the extraction that its
second round had read, at six threads on CPUs 6 to 11 (the rebuild ran at
twelve, so the routes are not those that twelve threads would give). The
round buffered 64 drivers where the rebuild's second round had buffered 1,
and its own report before routing gave setup 0.11 ns and hold 0.05 ns.
``signoff run --only electrical,slack`` on the result:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 296 s
   PASS  slack        63 of 63 items passed, 297 s
   figures: period_ns=8.333 setup_slack_ns=0.092909 hold_slack_ns=0.00454

The hold slack fell from 0.034 ns to 0.0045 ns at the fast corner in func and
shift: one of the new buffers (``eco_load_3325886``, sg13g2_buf_4) drives the
155 fF scan wire from ``u_hout_port``'s ``rd_gray_at_wr[3]`` to the SCD pin of
``u_rx_buffer``'s ``g_pin[0].pin_q[16]``, faster than the register drove it
alone. It meets, with little to spare. No other check ran on this database.
