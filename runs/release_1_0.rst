Release 1.0
===========

Release 1.0 is commit 7689899. It is the eighth pass of the flow (stage inputs
of commit b5a3505) on the RTL frozen at commit 865418c, and its figures are
those of runs ``signoff_pass8`` and ``pass8`` (runs/pass8.rst). Sign-off ends
SIGNOFF OPEN, not PASS, so the release is not signed off. ``make signoff`` from
a clean clone of the release commit rebuilt every stage of the eighth pass to
the bit (run ``release_7689899``, runs/make_signoff_7689899.rst).

Release 1.1 is a metal-only antenna ECO on this release's routed database. The
RTL, constraints and flow scripts stay as they are at 7689899, so that make
rebuilds release 1.0's database, and the ECO starts from it.

RTL freeze and outline
----------------------

RTL freeze is declared at commit 865418c, which sets ``VC_COUNT`` to 9, the
setting nearest the planned 31,000 synthesized cells. From there on an RTL
change needs a reason from a report, a review or a failing test.

The outline was fixed at the freeze from 52% utilization. We took the cell area
at global route at nine VCs (run ``outline_vc9``) and added the growth that
detailed routing and the ECO gave in the second pass, as the SpFi chip
specification derives it (Floorplan). That gives 375 rows of 3.78 um on the
core's 3629.28 um width and a die of 4360 x 2132 um, whose width the south pad
row sets. The die's 9,295,520 um2 meet the specification's outline goal
exactly.

Sources of the figures
----------------------

The design went through eight passes to GDS, the last six on the frozen RTL and
outline, each with a whole sign-off run. Every figure below names its run.

.. list-table::
   :header-rows: 1

   * - figures
     - run or commit
   * - sign-off's checks and figures, runs/signoff.csv, mutants and coverage
     - ``signoff_pass8``, the whole ``signoff run --record`` from a clean clone
       of commit 7dcfef0 on the eighth pass's databases
   * - own checks and hand-off views
     - ``pass8``, on the same databases and sign-off's extraction
   * - the placement's overflow estimate
     - ``est6``, the place stage as CI runs it (runs/place_estimate.rst). The
       seventh pass, and with it the eighth, repeats that placement to the bit.
   * - FCT proofs
     - commits 78eceb6 (``make formal``) and a2e01e9 (``make -C formal
       take_lane``)
   * - FCT take by PDR
     - ``take_lane_pdr``, on the frozen RTL of 865418c
   * - repeat from a clean clone
     - ``release_7689899``, which matches every figure but the bench's wall
       time (30.2 s against 32.8 s, both within 40 s)

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification's limit
     - measured
     - run
   * - sustained payload
     - at most 256 core cycles per 100 words
     - 243
     - bench ``workload``, ``signoff_pass8``
   * - ACK latency
     - at most 30 core cycles
     - 17
     - bench ``ack_latency``, ``signoff_pass8``
   * - bench runs
     - every run passes, 40 s together
     - 12 of 12 pass, 32.8 s of simulation together (30.2 s in
       ``release_7689899``)
     - ``signoff_pass8``
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 28 of 30, 20 of 20
     - ``signoff_pass8``
   * - coverage
     - 90% of lines and of branches
     - 99.34% of lines, 98.67% of branches
     - ``signoff_pass8``
   * - FCT of each VC resent
     - at least every 1024 core cycles
     - at most 577 apart, proved for takes within 32 cycles. The take is not
       proved, and waits of 19 cycles are reached with the real ``lane_tx``
       (SpFi chip specification, dll_tx pipeline).
     - ``make formal``, ``make -C formal take_lane``
   * - synthesized cells
     - about 31,000 planned, 62,000 ceiling
     - 30,932 at nine VCs
     - ``signoff_pass8``
   * - die area
     - at most 9,295,520 um2
     - 9,295,520 um2 (4360 x 2132 um)
     - ``signoff_pass8``
   * - global-route overflow
     - none
     - none at placement's estimate and at global route
     - ``est6`` (estimate), ``pass8`` (global route)
   * - routed timing, every mode and corner
     - setup and hold met
     - met on sign-off's extraction (slack 63 of 63, setup 0.107 ns, hold
       0.014 ns)
     - ``signoff_pass8``
   * - clock port skew
     - at most 0.5 ns, 1.2 ns in the test modes
     - met (clocks 21 of 21)
     - ``signoff_pass8``
   * - slew, capacitance, fanout
     - the kit's and the specification's limits
     - met (electrical 28 of 28)
     - ``signoff_pass8``
   * - utilization (cells, SRAMs and PHY over the core)
     - 52%
     - 51.75%
     - ``pass8`` (own check, with sign-off's placement figure)
   * - scan chains
     - eight
     - eight of 1022 flops, shift simulated through every chain
     - ``pass8``
   * - power at the workload (own estimate, since sign-off's cannot build)
     - no limit
     - 110.7 mW from Liberty (VDD 49.0, IOVDD 61.7) and 25 mW estimated for
       the PHY, 99.46% of pins annotated
     - ``pass8`` (runs/pass8.rst, Own checks)
   * - static IR drop at the workload (own check, since sign-off's cannot
       build)
     - at most 3% per rail, 1.5% at the PHY
     - VDD 1.14%, VSS 0.85%, PHY pins 0.39% and 0.36%
     - ``pass8``
   * - interface timing, PHY and host paths
     - met at slow and fast
     - 231 paths met at both (runs/interface_timing.rst)
     - ``pass8``
   * - DRC
     - clean
     - AFil.g2 in 5 windows over the PHY's abstract. Every other main-deck and
       density rule is clean (the tool notes the kit pads' Pad.fR markers and
       does not count them), and the extra rules are left out.
     - ``signoff_pass8``
   * - LVS
     - clean
     - clean (27 of 27)
     - ``signoff_pass8``
   * - gate-level simulation of the final netlist (own check, since
       sign-off's cannot build)
     - every bench run passes
     - 49 of 49 (12 runs from four start states, and the workload's activity
       run), with figures 243 and 17 as in RTL
     - ``pass8``
   * - pad list
     - the specification's pad budget
     - 86 pads in their groups, the south row in the replaced part's order
     - ``pass8``

Closed
------

The specification, interface, design review, flow and integration documents
are written. The Murphi models run (``make model``), and every counterexample
is a directed bench case. The Python reference model is written, and every
RTL unit is at full size, with ``VC_COUNT`` at the setting nearest 31,000
cells. The PHY views and the SDCs of the three modes are in place.

The flow runs from synthesis through placement, clock trees, global and
detailed routing, an ECO stage on sign-off's own extraction, fill, seal ring
and GDS to the 21 hand-off views (``make views``, with the pad list and the
interface timing report). ``signoff --early`` runs on the placed database. The
own checks (scan shift, four-state reset, gate-level simulation of the final
netlist, power at the workload, utilization, keep-outs, IR at the workload,
floorplan and interface timing) were each seen to fail once on a bad input
(runs/own_checks.rst, runs/pass7.rst).

``make signoff`` rebuilt the sixth pass to the bit from a clean checkout of
7b3fa4d in 3 hours 33 minutes at twelve threads
(runs/make_signoff_7b3fa4d.rst), and the eighth pass from a clean clone of
7689899 in 2 hours 46 minutes (run ``release_7689899``). Since commit b5a3505
the tree stage takes the port registers in name order. Before, it took them
in the order of their handles' addresses, so the clean rebuild of the earlier
candidate 461c3d9 routed differently from the seventh pass and failed one
pin's capacitance (runs/make_signoff_461c3d9.rst).

On the eighth pass's layout, setup, hold, clock skew, slew and capacitance,
crossings, the ``rtl`` comparison, LVS, the outline goal and every own check
pass. Every core supply pad joins the core ring by a stub of its own net.
Every bench run passes within 40 s together, and coverage and mutants meet
their bars and run in CI.

Design review item F6 has its bench case, a one-word drain on every VC in
``credits``, which passes. The proofs of the FCT scheduler's bounds (``make
formal``) show that the link's 1024-cycle resend requirement is met while the
output register takes an FCT within 32 cycles.

Sign-off verdict
----------------

Run ``release_7689899`` ended SIGNOFF OPEN with 25 checks passed and
``record`` at 16 of 16, and every own check passed. Only a SIGNOFF PASS signs
the chip off, so nothing is signed off. Every check that the command judges in
full passes: timing in every mode and corner, clocks, slew and capacitance,
crossings, equivalence, the ``rtl`` comparison, LVS, antenna, grid, bench,
coverage, mutants and the goals. Its open rows are those of signoff/pending,
which are DRC and the four tool rows below. The other items below are
weaknesses that stand with the release.

Open items
----------

DRC over the PHY
~~~~~~~~~~~~~~~~

The project's fill leaves Activ under 25% (AFil.g2) in five 800 um windows over
the PHY's abstract, which draws no Activ. Only the PHY's own layout can fill
them, and the SpFi chip integration notes give the Activ that its area must
bring in each window, at most 20.8% (Activ density). Every other main-deck and
density rule passes. The kit's extra rules are left out, as at a release of
this size.

Tool rows
~~~~~~~~~

Three findings are the tool's, on the rows of signoff/pending that start with
'tool:'. The routing check counts the bond pad ports as signal nets above
Metal5. The flattened model of the analog supply pads stops power, ir and the
final netlist's gatesim. Each was retried with signoff 1.6d in the fifth to
eighth passes, in the run of 7b3fa4d, and alone on the sixth, seventh and
eighth passes' databases, the last on 2026-12-26 (runs/tool_retry.rst). Own
checks stand in for each: the floorplan check's signal layers, the power
estimate and the IR check at the workload's activity from the gate-level
simulation, and that simulation of all twelve bench runs on the final
netlist.

FCT take latency (design review item F6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's former bound of 8 x ``VC_COUNT`` (72) core cycles from a
count change to its FCT does not hold, and the proved bound of 609 cycles
rests on a take of the FCT word within 32 cycles, which is not proved. The
proofs and the waits that they reach are in the SpFi chip specification
(dll_tx pipeline). ABC's PDR then left takes within 24 and within 32
undecided after 200 minutes each (``make -C formal take_lane_pdr``, run
``take_lane_pdr``). The bench runs measured at most 6 cycles. The bench's own
check still holds FCTs to 72 cycles, which its traffic meets (SpFi chip
testbench, Limits of the testbench).

Mutant survivors
~~~~~~~~~~~~~~~~

Two mutants survive in run ``signoff_pass8``, and neither changes anything
that a pin shows (SpFi chip testbench, Limits of the testbench). One is the
``dll_tx`` output register's load, which changes only the order or the PHY
cycle of the first words after the lanes align. The other is the clock gates'
test-enable reset term, which the mutant check's all-ones start hides. From a
start of zeros that mutant fails ten of the twelve runs.

IR figures
~~~~~~~~~~

The IR check counts each pad's whole internal power on VDD and VSS, although
the pads draw part of it from IOVDD, so its figures are somewhat pessimistic
(runs/own_checks.rst, Not checked yet). The PHY's 25 mW is our estimate, and
the analysis must be run again with the PHY team's figure (SpFi chip
integration notes, IR drop).

Hold slack
~~~~~~~~~~

Hold slack is thin, with 0.014 ns at the slow corner in the test modes and
0.040 ns at the fast corner (run ``signoff_pass8``). It meets sign-off, but
any change of the layout's routes can take it either way.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck made stricter as the sign-off command's notes give it,
so that a diode or driver counts only where the layers up to the one judged
join it, marks 4 nets at cumulative ratios of 200.05 to 202.68 against 200
(runs/pass8.rst, Stricter antenna deck). Those notes let a ratio up to 220
stand, and the flow's check and sign-off's pass the nets. Release 1.1 is an
ECO made for these nets, which joins each one to its driver below Metal5.
