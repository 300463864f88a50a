Skid count, restart request and scan enable ECO on release 1.2 (release 1.3)
============================================================================

Release 1.3 repairs three faults of release 1.2 (design review items G1 to
G5): the host-in skid count, which took the halfword sampled at the edge that
releases ``hin_port`` from reset for an idle cycle; the link restart
handshake, which could leave an end waiting for ever when the two ends'
restarts crossed; and the scan enable, whose change between shift and capture
no mode timed. The RTL, bench and constraint changes are the patches in
eco/fix, and the gate-level change is eco/fix/fix_eco.tcl with its three
regions on release 1.2's routed database (doc/flow.rst, Functional ECO,
release 1.3). This record covers the runs of this session: the rebuild of
releases 1.0 to 1.2 (``rebuild_fix``), the model, the bench on the patched
copy, the ECO (``eco_fix``), its whole sign-off (``signoff_fix``), the strict
antenna check (``strict_fix``), the own checks (``fix_checks``), the neighbour
timing (``fix_neighbours``) and the views (``fix_views``).

Rebuild
-------

The machine had no earlier build, so releases 1.0, 1.1 and 1.2 were rebuilt
from an empty result folder with the committed scripts (run ``rebuild_fix``,
10:33 to 12:56): release 1.0's flow, ECO stage and views at twelve threads,
release 1.1's antenna ECO and release 1.2's ECO at four. Release 1.0's
``7_eco.odb`` (sha256 a478a644...), release 1.1's (f807c5c9...) and release
1.2's (e8cf195e...) equal those of runs ``release_47b8e39`` and ``eco_fct``.
Release 1.2's proofs gave its recorded verdicts. The three levels were not
signed off again here.

Model
-----

The message model's check that the link returns to run could always be met
through a power-on reset of both ends, which the model allows in any state,
so it passed on the hang of G2. With a ghost flag that stops every reset and
lane restart for good, and run asked for with the flag set, release 1.2's
table fails (two threads, CPUs 12 and 13)::

   liveness property "link returns to an idle, credited state without a reset" violated:
   9966568 states, 79814796 rules fired in 221s.

The end of rumur's trace is the mirror case: A's link reset, B's link reset,
B's first request reaches A before any of A's, and A goes to answer with its
own request open. An invariant run on a scratch copy reached the main case in
12 rules. With the request in every other answer word (``request_turn``,
modelled bit for bit) the model passes::

   10059336 states, 80538868 rules fired in 224s.   No error found.

The bounce of G5 is reachable in the model, and its invariants hold there.
The model has one word on the link each way, so a stale request and a later
frame word are never on the link together, and the deeper case rests on word
order alone.

Bench
-----

eco/fix/tb.patch adds the two cases to existing runs (tb/README.rst in the
patched copy, Skid at a reset release and Link restarts that cross):
``host_skid`` sends a script of skid halfwords over the release edge of
``rst_n`` at three phases of ``hin_clk`` and three edges, and of a host-in
reset at six edges (15 trials), and ``onesided_reset`` sweeps the chip's
``CONTROL`` write over 13 offsets, 54 to 210 ns after the far end's own link
reset, and the far end's reset over three PHY cycles around the arrival of
the chip's request. The far end follows the repaired table.

Release 1.2's RTL with the patched bench, through the sign-off command's
bench on a scratch configuration that is not kept, fails exactly these two
runs::

   BENCH FAIL 144214000: skid at the release of rst_n, phase 1.5 ns, edge 2: hin_ready rose 2 hin_clk cycles before the last skid halfword
   BENCH FAIL 178789000: skid at the release of a host-in reset, edge 5 after the fall: hin_ready rose 2 hin_clk cycles before the last skid halfword
   BENCH FAIL 196119000: skid at a reset release: HOST_DROPS reads 2
   BENCH FAIL 217119000:   upstream VC 3: packet 90 of 4 words never arrived
   BENCH FAIL 234358000: crossing restarts, write 54 ns after the far end's reset: link hung, far end in STATE_RUN 256 words after the write, 0 requests and 257 answers from the chip
   BENCH FAIL 234358000: crossing restarts, write 54 ns after the far end's reset: STATUS 00000803, CONTROL 00000001, RESTARTS 00000302

.. list-table::
   :header-rows: 1

   * - measure
     - release 1.2's RTL
     - release 1.3's RTL
   * - skid trials failing
     - 4 of 15 (``rst_n`` with the halfword at the second edge, host-in
       reset at the fifth)
     - none; ``hin_ready`` rose 34 quiet cycles after the last halfword at
       the earliest
   * - ``HOST_DROPS`` at the end of the skid trials
     - 2
     - 0
   * - crossing trials inside the far end's requests
     - hangs at the first
     - 12 of 13, all back in run; 1 far-end reset in the cycle of the chip's
       request
   * - twelve runs, simulated time
     - 2,809 us before the cases
     - 2,986 us

Each new check was seen to fail once on a deliberately broken scratch copy of
the bench. On release 1.3 the level's functional checks passed in CI's form
(``signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix --only
lock,design,bench,coverage,mutants -j 3``, on CPUs 12 to 14): bench 18 of
18, coverage 99.35% of lines and 98.68% of branches, mutants 28 of 30 and 20
of 20, figures 243 core cycles per 100 words and an ACK latency of 19 core
cycles, as in release 1.2. The two surviving mutants are release 1.2's.
Release 1.2's take proofs ran again on the patched copy (``make -C eco/fix
formal``) with release 1.2's verdicts.

Scan enable
-----------

eco/fix/scan_enable_timing.tcl timed the paths from ``scan_en`` in the
patched capture mode on release 1.0's final database with sign-off's
extraction of it. The ECOs of releases 1.1 and 1.2 do not touch the enable's
tree (``make -C eco/fix start-timing`` repeats this on release 1.2's
database, and was not run in this session)::

   slow  min: 8561 endpoints from scan_en, worst slack -0.158 ns, 3 below 0
   slow  max: 8561 endpoints from scan_en, worst slack 6.148 ns, 0 below 0
   typ   min: worst slack 0.543 ns        fast  min: worst slack 0.924 ns

The three misses are flops of the host-in FIFO whose gated clocks arrive last
(4.60 ns after the edge at the slow corner, against the enable at 4.11 ns).
The worst setup path ends at the falling-edge ``spi_miso`` flop. Two
dlygate4sd3 cells between the pad and the enable's first buffer delay every
load alike. The same script on the ECO's database with ``signoff_fix``'s
extraction (run ``scan_enable_fix``):

.. list-table::
   :header-rows: 1

   * - capture mode, from ``scan_en``
     - release 1.0's database
     - release 1.3
   * - hold, slow corner
     - -0.158 ns, 3 endpoints below 0
     - 0.926 ns
   * - hold, typical and fast
     - 0.543 ns, 0.924 ns
     - 1.227 ns, 1.393 ns
   * - setup, slow corner
     - 6.148 ns
     - 4.876 ns
   * - endpoints
     - 8561
     - 8563, among them ``request_turn``'s scan enable

Sign-off's own ``slack`` check times the same paths in the capture mode, and
passed at every corner.

ECO
---

The first ECO made all three changes before routing, and the detailed router
of the first region stopped on the other regions' nets, whose wires no
longer matched their pins::

   Error: scan_en_core 1 pin not visited #guides = 2
   [ERROR DRT-0206] checkConnectivity error.

Each region is now made and routed in a pass of its own, each on the last
pass's database. The second ECO routed cleanly, and its whole sign-off found
two faults:

* ``electrical``: three pins over the fanout limit of 8, each a net that the
  new flop or its toggle had joined (the reset leaf of ``link_state[2]``,
  its scan-enable leaf in the capture mode, and the load term).
* ``equiv``: ``request_turn``'s next state differed from the resynthesized
  netlist. The ECO decoded the answer state from ``link_state[2]``, and
  synthesis of the patched RTL decodes it from ``link_state[0]`` and ``[1]``.
  Both agree in every state that the one-hot code reaches, but equiv compares
  next states for every value of the state flops.

The third ECO takes the flop's reset and scan enable from the nearest nets of
those trees with room, and copies the resynthesized cone of its next state,
five cells on the same nets. Its whole sign-off met every fanout and matched
``equiv``, but missed setup by 0.245 ns on the output register's slowest path,
``lanes_aligned`` to ``queue_count[2]`` (0.11 ns of slack in release 1.2):
the cone's tap of the load term stood about 390 um from the term's driver, placed
by the centre of its nets, and put 57 fF on that net (slew 1.40 ns). That
sign-off ran in a second result folder without the synthesized netlist, so
``equiv``, ``size`` and ``gatesim`` could not run there. The tap now stands
8 um from the driver. Routed again to reach it, the no-clear net broke the
cumulative antenna ratio at the tap's input (317 against 200, the route
script's ``check_antennas``), and the Makefile stopped there, so an antenna
diode stands beside the tap.

The ECO that stands (run ``eco_fix``, ``make -C eco/fix eco`` at four
threads on CPUs 12 to 14, three passes, about 20 minutes) adds 17 cells in
place of 35 fillers::

   ECO: pad_valid_q held inverted, 5 loads behind its output inverter
   ECO: request_turn's RESET_B on net20738, 6 loads
   ECO: request_turn's SCE on net23645, 8 loads
   ECO: request_turn on scan chain 1 after u_core.u_dll_tx.lanes_aligned_q_sg13g2_dfrbpq_1_Q, 10.92 um from link_state[2]
   ECO: request_turn on clknet_5_20_0_clk_core_core_regs, 7 loads, driver 198.12 um away
   ECO: 2 delay cells ahead of 1 loads of the scan enable's pad
   fct_route: 1051 nets held as 44838 obstructions      (host)
   fct_route: 7455 nets held as 291715 obstructions     (link)
   fct_route: 7 other nets moved: net23665, net24689, u_core.fct_count\[3\], u_core.resend, ...
   fct_route: 79 nets held as 3331 obstructions         (scan)
   ECO: antenna violations after routing: 0             (each pass)

The rerouted nets are the 32 that are new or gained or lost a pin and 7 of
those that lay over a new cell. Chain 1 now holds 1023 flops. The nearest
clock leaf with room is 198 um from ``link_state[2]``, and the new flop's
paths meet setup and hold at every corner. The flow's GDS script then filled
and streamed the database (5 minutes); its sha256 begins 55c8bb5e.

Sign-off
--------

The whole sign-off of ``spfi_chip_eco_fix`` (run ``signoff_fix``, ``signoff
run signoff/spfi_chip_eco_fix.toml -D result=build/fix3 --record -j 11`` on
CPUs 0 to 10, 23 minutes; build/fix3 was this run's result folder, since the
first sign-off still read build/fix) ended OPEN on release 1.0's rows
alone::

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed      (lines 99.35 %, branches 98.68 %)
   PASS  mutants      2 of 2 items passed      (28 of 30, control 20 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          27 of 27 items passed
   OPEN  drc          3 of 4 items passed      (AFil.g2, 5 windows over the PHY)
   PASS  goals        8 of 8 items passed      (cells added 16, removed 0, resized 0, moved 0, nets rerouted 39)
   figures: bench_core_cycles_per_100_words=243 bench_ack_latency_core_cycles=19
   synth_cells=30982 cell_area_um2=9.9966e+05 setup_slack_ns=0.10707 hold_slack_ns=0.014135
   SIGNOFF OPEN spfi_chip_eco_fix (not signed off): 25 passed; open: gatesim,
   routing, power, ir, drc; not applicable: rebuilt, levels, faults, record

Sign-off counts 16 cells added where the ECO made 17, and the goal allows 17.
The open rows are release 1.0's, tried again with signoff 1.6d and the same
findings (the flattened analog pad now at flat.sv:60254), each with its row in
signoff/pending and its own check. The worst setup and hold slacks are
release 1.2's paths. The capture mode, now with ``scan_en`` free and timed,
has hold 0.014 ns and setup 0.167 ns at the slow corner, the shift mode's
figures. The run wrote the level's 14 figures to runs/signoff.csv.

Own checks
----------

The own checks ran on the ECO's database, GDS and ``signoff_fix``'s
extraction with release 1.3's design file (run ``fix_checks``, CPUs 6 to 8
and 12 to 14), and every check passed:

.. code-block:: text

   scan_shift: PASS, 8 chains of 1022 to 1023 flops, 1000 random bits each, driven at hin_data[7:0] and read at hout_data[7:0] through the pads
   reset_x: PASS, 9 control outputs known from the release of a 100 ns rst_n for 10000 ns
   gate_sim: PASS, 49 runs of the bench on netlist.v, 12 tests from 4 start states, left out: none
   power_estimate: PASS, 110.7 mW at the workload's activity (99.46% annotated), 28 s
   utilization: 51.76% as the specification counts it, 51.76% from sign-off
   keepout_gds: PASS, no metal over serdes_phy off its pins in build/fix3/7_eco.gds
   ok   u_phy/VDD: 4.7 mV, 0.39% of 1.2 V, limit 1.5%
   ok   VDD worst node, FILLER_17_4438 at 2497.4400 423.3600: 13.7 mV, 1.14% of 1.2 V, limit 3%
   ok   scan balance                 chains of 1022 to 1023 flops
   ok   signal layers in use         0 signal nets with wires above Metal5
   interface_timing slow: PASS, 231 paths, 0 violated, 0 without a path
   interface_timing fast: PASS, 231 paths, 0 violated, 0 without a path

The gate-level runs are those of the patched bench, its new cases among them,
on the ECO's netlist, with the figures of RTL (243 and 19). The strict antenna
check ran on the ECO's GDS (run ``strict_fix``, 24 minutes on CPU 11)::

   antenna_strict: deck ran to its end in 1452 s on build/checks_fix3/antenna_strict/antenna_strict.lyrdb
   antenna_strict: PASS, no marker

Neighbour timing
----------------

eco/neighbour_slack.py compared ``signoff_fix``'s extraction with a
parasitics-only run of release 1.2's level on its rebuilt database, with
release 1.3's constraints for both (run ``fix_neighbours``)::

   python3 eco/neighbour_slack.py --before build/signoff/spfi_chip_eco_fct --after build/signoff/spfi_chip_eco_fix --out build/fix3/neighbours --constraints build/fix/src/constraints --jobs 5

   neighbour_slack: 1985 nets changed capacitance at the slow corner, 16 new nets
   neighbour_slack: worst after the ECO, setup 0.1113 ns, hold 0.0141 ns
   neighbour_slack: PASS

.. list-table::
   :header-rows: 1

   * - net
     - capacitance (fF)
     - worst setup, before and after (ns)
     - worst hold, before and after (ns)
   * - the load term's second net (``link_tx_valid`` decode)
     - -1.3
     - 0.1146, 0.1113
     - not the worst
   * - ``request_turn`` (new register's output)
     - 50.6
     - new, 3.577
     - new, 0.098 (capture, fast)
   * - ``pad_valid_q``
     - -16.7
     - 2.497, 2.423
     - 0.257, 0.329 (capture, fast)
   * - ``pad_valid_q_set_d_out`` (the pad register's new input)
     - 27.6
     - new, 1.337
     - new, 0.665 (capture, slow)
   * - ``scan_enable_delayed`` and the chain's inner net
     - 0.3, 1.8
     - new, 4.876 (capture, slow)
     - new, 0.926 (capture, slow)

No check through a changed or new net misses. The worst hold, 0.0141 ns, is
release 1.2's shift and capture path, on a net whose capacitance moved by
7 aF.

Views
-----

``make -C eco/fix views`` wrote all 21 hand-off views from the ECO's database,
``signoff_fix``'s extraction and release 1.3's constraints (run
``fix_views``). The interface timing met all 231 paths at the slow and the
fast corner. The pad list holds the same 86 pads as release 1.2's, and
doc/pad_list.rst was written again from this database, differing only in its
header.

CI
--

``.ci/run`` on a clean clone of e1fc88f with an empty HOME passed all 13
steps in 771 s, release 1.3's lock, design, bench, coverage, mutants and early
sign-off among them.

Not checked
-----------

* ``make signoff`` from a clean checkout of the release 1.3 commit has not
  run, so release 1.3's figures have not been repeated from a clean build,
  and releases 1.0 to 1.2 were not signed off again on this machine.
* The deep form of G5 (a stale request behind frame words on a long link)
  is argued from word order, not modelled.
