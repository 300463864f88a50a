FCT take ECO on release 1.1 (release 1.2)
==========================================

Release 1.2 adds the ``fct_owed`` flag to ``dll_tx``'s output register, so that
a waiting FCT is taken at the second load at most (design review item F6 and
findings E1 to E4; specification, dll_tx pipeline). The RTL change is
eco/fct/rtl.patch, and the gate-level change is eco/fct/fct_eco.tcl and
eco/fct/fct_route.py on release 1.1's routed database (doc/flow.rst, Functional
ECO). This record covers the proofs and the bench on the patched copy, the ECO
run ``eco_fct``, its whole sign-off ``signoff_fct``, the strict antenna check
``strict_fct``, the own checks ``fct_checks`` and the views ``fct_views``, all
on the ECO and configuration of commit 19d4d5b. Releases 1.0 and 1.1 were
rebuilt first from a clean result folder (run ``rebuild_fct``, 19:33 to 20:58):
release 1.0's ``7_eco.odb`` (sha256 a478a644...) and release 1.1's (f807c5c9...)
equal those of run ``release_343303f``.

Proofs
------

``make -C eco/fct formal`` ran on CPUs 12 to 14:

.. code-block:: text

   take_w12        PASS  a waiting FCT is taken within 12 core cycles
   due_w12         PASS  33
   resend_w12      PASS  537
   change_w12      PASS  549
   take_w11        FAIL  as required: failed assertion take_bound.take_wait, step 30
   take_release11  FAIL  as required: release 1.1's dll_tx, step 17
   change72_w12    FAIL  as required: failed assertion g_change.change_bound, step 96

The seven ran side by side in 49 seconds, the longest being
``change72_w12``.

The take proof assumes the ready rates of ``lane_tx`` and ``lane_rx`` that
``make -C formal lane_tx`` proves on the lane modules, and a far end that
sends frames of at least three words. The refutation at W = 11 shows that the
bound is exact, and the same proof on release 1.1's ``dll_tx`` fails at W = 12,
which is its failing input.

Bench
-----

eco/fct/tb.patch adds two directed cases and a check at the pins (tb/README.rst
in the patched copy, FCT take after a link restart):

* ``credits`` ends with twelve link restarts started by the far end while the
  chip has upstream frames to send. The far end sends duplicate start words,
  which the chip acknowledges at once, so an ACK waits at almost every load,
  and in eight restarts frame words go between FCTs (finding E1). After a
  restart every VC is due, and the bench holds the FCTs whose offer cycle it
  can infer from the scan order to the take bound.
* ``ack_latency`` has 32 more trials in which a one-word frame on another VC
  brings an FCT word just ahead of the measured ACK (finding E4).

The failing inputs were run on scratch copies of the sources that are not
kept: release 1.1's RTL with the patched bench through the sign-off command's
bench, and two hand mutants of the patched RTL in Verilator. The take check
fails on release 1.1's RTL (the one failing run of twelve)::

  BENCH FAIL 267672000: FCT takes, restart 0: FCT for VC 1 came 11 words after the FCT for VC 6, offered two cycles after it
  BENCH FAIL 293368000: FCT takes, restart 7: FCT for VC 6 passed over twice (WORD_ACK, WORD_ACK after the FCT for VC 7, 6 core cycles)
  BENCH FAIL 21 errors in credits

A hand mutant of the patched RTL in which ``fct_owed`` is never set prints the
same lines. A second hand mutant, in which a frame word passing over an FCT
does not set the flag (the fault of finding E1), passes every run: the check
can infer the offer cycle only while enough VCs are still due, and by the
time frame words reach the output register too few are. The take proof
catches that fault. On a scratch copy of build/fct/src with ``fct_passed``
cut to ACK and NACK loads, the proof's bounded task at W = 12 (the ``w11``
task of take_owed.sby with ``TAKE_BOUND`` set to 12, depth 40) failed in 27
seconds::

  summary:   failed assertion take_bound.take_wait at take_bound.sv:274.7-274.56 step 33
  DONE (FAIL, rc=2)

and the k-induction task ``w12`` ended UNKNOWN on it, so the fault is caught
by the bounded run and not by an undecided proof. No make target runs this
mutant. The worst ACK latency, 19 core cycles of 30, has an FCT
word just ahead of the ACK, and release 1.1's RTL gives the same figure.

ECO
---

The ECO (run ``eco_fct``, make -C eco/fct eco at four threads on CPUs 0 to 3,
about 9 minutes) adds 16 cells in place of 36 fillers, each on the run of
abutting fillers of its width nearest the centre of the cells it connects to,
4.3 to 46.1 um from that centre::

  ECO: fct_owed on scan chain 0, 187 flops before its end
  ECO: fct_owed on clknet_leaf_85_clk_core_core_regs, 6 loads, driver 55.5 um away
  ECO: 16 cells added in place of 36 fillers
  ECO: 34 nets to route

``fct_owed`` follows ``last_fct`` on chain 0, which now holds 1023 flops
against 1022 on the other seven, and its leaf of the clk_core tree has 7
sinks. The routing script holds every other net within 30 um of the change.
It took five runs to get there, each stopped on a cause that its log or a
check showed:

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause and fix
   * - routing every net free
     - no violation, but 39 nets rerouted, among them release 1.1's four
       antenna nets
     - the detailed router reroutes nets whose wires stand near a new route.
       The other wires are held as obstructions.
   * - held wires as obstructions
     - DRT-0218, guide not connected, on a held net
     - the router reads the guides of special nets. The held nets' guides are
       set aside and put back.
   * - held wires, no guides
     - the router stalled at about 20 shorts and spacing faults against the
       obstructions, at the new cells' pins
     - the flow's Metal2 runs across the fillers that the new cells replaced.
       The 27 nets with Metal1 or Metal2 over a new cell are left to the
       router.
   * - those nets free
     - a crash in ``dbITerm::setAccessPoint`` on writing the result
     - the router keeps the stored access points and has none for the held
       pins. They are removed, and the router computes them all again.
   * - access points removed
     - no violation, 11 nets moved, but release 1.1's four antenna nets
       rewritten with the same shapes, and sign-off's routing check found two
       Metal2 spacing faults between a new route and a held net
     - the router rewrites every wire in its own encoding, so each other net
       routes on a copy and keeps its own wire where its shapes did not move.
       OpenDB's path iterator leaves out the router's rectangle patches, so
       the held patches were missing from the obstructions. They are read
       from the wire's opcodes, and a check after routing frees any net
       closer to a new route than its layer's spacing and routes again.

A further try with a second detailed route on every wire within 1 um of the
new routes left 320 nets without a wire, and was dropped. The run that
stands routed in one try::

  fct_route: 2783 nets held as 111612 obstructions
  [INFO DRT-0199]   Number of violations = 0.
  fct_route: 12 other nets moved: clknet_2_2__leaf_u_core.u_dll_tx.u_fct.u_word.gated_clk, net18725, ...
  fct_route: no wire closer to a new route than its layer's spacing
  ECO: antenna violations after routing: 0

The rerouted nets are the 16 new ones, the 18 that gained or lost a pin, and
12 of the 27 that lay over a new cell, 46 in all. The clock net among the 12
is a leaf of ``dll_fct``'s gated word clock. Every other net keeps release
1.1's wire as it was, and the four antenna nets among them keep their shapes
and their encoding. The flow's GDS script then filled and streamed the
database (5 minutes).

Sign-off
--------

The whole sign-off of ``spfi_chip_eco_fct`` (run ``signoff_fct``,
``signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct --record -j
11`` on CPUs 0 to 10, 23 minutes) ended OPEN on release 1.0's rows alone:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed      (lines 99.347 %, branches 98.676 %)
   PASS  mutants      2 of 2 items passed      (28 of 30, control 20 of 20)
   PASS  equiv        6 of 6 items passed      (8179 registers against the patched RTL resynthesized)
   PASS  rtl          6 of 6 items passed      (8379 registers against the patched RTL)
   PASS  frozen       11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          27 of 27 items passed
   OPEN  drc          3 of 4 items passed
   PASS  goals        8 of 8 items passed      (cells added 16, removed 0, resized 0, moved 0, nets rerouted 46)
   figures: bench_core_cycles_per_100_words=243 bench_ack_latency_core_cycles=19
   synth_cells=30988 cell_area_um2=9.9945e+05 wire_length_um=4.5819e+06
   setup_slack_ns=0.10708 hold_slack_ns=0.014091 timed_endpoints=66012
   SIGNOFF OPEN spfi_chip_eco_fct (not signed off): 25 passed; open: gatesim,
   routing, power, ir, drc; not applicable: rebuilt, levels, faults, record

The open rows are release 1.0's, retried here with signoff 1.6d and the same
findings: AFil.g2 in the five windows over the PHY, the 66 bond pad
terminals counted as nets above Metal5, and the flattened analog pad that
stops the activity bench and the final netlist's gate-level bench (now at
flat.sv:60230). Each has its row in signoff/pending with its own check. The
run wrote the level's 14 figures to runs/signoff.csv, so ``record`` was not
applicable.

``frozen`` compares the database with release 1.1's as make rebuilt it.
Ports, pins, pin order, outline, placement, the clock tree and the top metals
show no change, and the one clock tree change that the ``except`` allows is
the new sink on leaf 85. The 36 fillers are not start cells to placement.

Releases 1.0 and 1.1 were signed off again on their rebuilt databases with
the shared settings now in signoff/spfi_chip_common.toml (runs
``rebuild_fct``, 19 and 20 minutes). Both gave their recorded verdicts, SIGNOFF
OPEN with 25 and 26 checks passed on the same open rows and ``record`` 16 of
16.

Timing
------

eco/neighbour_slack.py compares ``signoff_fct``'s extraction with that of
release 1.1's sign-off in ``rebuild_fct`` and times every net whose
capacitance changed and every new net, in the three modes at the slow and
fast corners (run ``fct_neighbours``, 12 minutes on CPUs 8 to 10)::

  python3 eco/neighbour_slack.py --before build/signoff/spfi_chip_eco --after build/signoff/spfi_chip_eco_fct --out build/fct/neighbours

  neighbour_slack: 954 nets changed capacitance at the slow corner, 16 new nets
  neighbour_slack: worst after the ECO, setup 0.1146 ns, hold 0.0513 ns
  neighbour_slack: PASS

The new logic's worst path runs from ``lanes_aligned`` through the link state
decode, ``fct_owed_load`` and ``fct_owed_load_no_ack`` to
``queue_count[2]`` (func, slow corner), at 0.1146 ns, the same as sign-off's
own report of that path. The ECO put ``fct_owed_load`` on that path ahead of
the load term, and its 33.6 fF net runs from the cell at x = 3044 um to its
loads 30 to 83 um east. Release 1.1 had 0.592 ns there. The chip's worst
setup slack, 0.107 ns in ``qos_scheduler``, and worst hold slack, 0.014 ns in
the test modes, lie on no changed net and are release 1.1's:

.. list-table::
   :header-rows: 1

   * - net
     - capacitance (fF)
     - worst setup, before and after (ns)
     - worst hold, before and after (ns)
   * - ``link_tx_valid`` decode into the load term
     - -8.2
     - 0.592, 0.115
     - 0.354, 0.348
   * - ``fct_owed_load_out`` (new)
     - 33.6
     - new, 0.115
     - new, 0.346
   * - ``fct_owed`` (new register's output)
     - 29.1
     - new, 3.348
     - new, 0.216 (shift, fast)
   * - ``fct_owed_next_out`` (new register's input)
     - 11.8
     - new, 1.135
     - new, 0.312
   * - ``fct_ready``
     - +3.7
     - 4.558, 3.254
     - not the worst
   * - ``resend``, a neighbour
     - -0.1
     - not the worst
     - 0.0514, 0.0513 (capture, fast)

No check through a changed or new net misses. The first run of the script
failed with -0.0588 ns on the first path, because it read the kit's libs.ref
copy of the standard-cell Liberty (see Not checked).

Own checks
----------

``make own-checks`` ran on the ECO's database, GDS and ``signoff_fct``'s
extraction with release 1.2's design file (``CHECK_DESIGN=build/fct/design.json``),
on CPUs 0 to 7 (run ``fct_checks``, 13 minutes), and every check passed:

.. code-block:: text

   scan_shift: PASS, 8 chains of 1022 to 1023 flops, 1000 random bits each, driven at hin_data[7:0] and read at hout_data[7:0] through the pads
   reset_x: PASS, 9 control outputs known from the release of a 100 ns rst_n for 10000 ns
   gate_sim: PASS, 49 runs of the bench on netlist.v, 12 tests from 4 start states, left out: none
   power_estimate: PASS, 110.7 mW at the workload's activity (99.46% annotated), 29 s
   utilization: 51.75% as the specification counts it, 51.75% from sign-off
   keepout_gds: PASS, no metal over serdes_phy off its pins in build/fct/7_eco.gds
   ok   u_phy/VDD: 4.7 mV, 0.39% of 1.2 V, limit 1.5%
   ok   VDD worst node, FILLER_17_4438 at 2497.4400 423.3600: 13.7 mV, 1.14% of 1.2 V, limit 3%
   ok   scan balance                 chains of 1022 to 1023 flops
   ok   signal layers in use         0 signal nets with wires above Metal5
   interface_timing slow: PASS, 231 paths, 0 violated, 0 without a path
   interface_timing fast: PASS, 231 paths, 0 violated, 0 without a path

The scan shift went through chain 0 with ``fct_owed`` in it, and the 49
gate-level runs are those of the patched bench on the ECO's netlist, with the
same figures as in RTL (243 and 19). Against release 1.1's recorded own
checks (runs/eco_antenna.rst, run ``eco_checks``; not run again here), VDD's
power rose from 48.98 to 48.99 mW, IOVDD stayed at 61.70 mW and the total at
110.7 mW, and utilization (51.75%) and IR (VDD 1.14%, VSS 0.85%, the PHY's
pins 0.39% and 0.36%) did not change.

The strict antenna check ran on the ECO's GDS (run ``strict_fct``, 23 minutes
on CPUs 11 to 14) and passed::

  antenna_strict: deck ran to its end in 1376 s on build/checks_fct/antenna_strict/antenna_strict.lyrdb
  antenna_strict: PASS, no marker

Views
-----

``make fct-views`` wrote all 21 hand-off views from the ECO's database and
``signoff_fct``'s extraction into build/fct/views (run ``fct_views``, on CPUs
11 to 14, 2 minutes). The interface timing met all 231 paths at the slow
and the fast corner, and its excerpt gives the same worst slacks as the
integration notes. The pad list holds the same 86 pads as release 1.1's, and
doc/pad_list.rst was written again from this database, differing only in its
header. Release 1.1's views were not written again in this session, so the
Liberty models and SPEFs were not compared with theirs.

Not checked
-----------

* ``make signoff`` from a clean checkout of the release 1.2 commit has not
  run, so release 1.2's figures have not been repeated from a clean build.
* The bench does not judge a frame word that passes over an offered FCT (see
  Bench), which only the take proof covers.
* The first neighbour timing found the new path 0.17 ns worse than
  sign-off did, because eco/net_slack.tcl read the kit's libs.ref copy of the
  standard-cell Liberty (revision 0.1.4 of 4 November 2025) and the flow and
  sign-off read the platform's copy, a different file. The script now reads
  the platform's. Release 1.1's neighbour figures in runs/eco_antenna.rst were
  timed with the libs.ref copy. scripts/interface_timing.tcl also reads the
  libs.ref copy, so the interface timing reports of every release are timed
  with other standard-cell views than sign-off's. It was left as it is,
  because it builds releases 1.0's and 1.1's views.
* The ECO's closeness check after routing measures only wire shapes of
  Metal1 to Metal5 against the new routes, with each layer's minimum spacing,
  and no cut, end-of-line or width-dependent rule. Sign-off's DRC and routing
  checks are what show the new shapes legal.
