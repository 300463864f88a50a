Own checks
==========

Sign-off does not measure every target of the specification, so a few short
scripts in scripts/ cover the rest. scripts/checks.mk gives each one a make
target, and ``own-checks`` runs them all. Every script exits non-zero on a miss
and on any input that it cannot read.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - passes when
   * - ``scan-shift``
     - scan_shift.py
     - ``CHECK_DB``, ``SCAN_REPORT``
     - 1000 random bits shift through every chain from ``hin_data[i]`` to
       ``hout_data[i]`` after exactly the chain's length in the scan report
   * - ``reset-x``
     - reset_x.py
     - the RTL of design.json
     - no control output is unknown from the release of a 100 ns ``rst_n`` on
   * - ``gate-sim``
     - gate_sim.py, power_window.sv
     - ``CHECK_DB``, the bench of design.json
     - every run of the testbench ends on ``BENCH PASS`` on the database's
       netlist, from three random start states and from all ones, and one more
       ``workload`` run writes the activity of its throughput window
       (``ACTIVITY``) with the bench's own word counts
   * - ``power-estimate``
     - power_estimate.py, power_estimate.tcl, workload_activity.py
     - ``CHECK_DB``, ``SPEF_DIR``, ``ACTIVITY``
     - the activity covers the recorded window of the same database, and at
       least 95% of the pins take their activity from it; prints power by group
       and supply
   * - ``utilization``
     - check_utilization.py
     - ``CHECK_DB``, ``SIGNOFF_DIR``
     - utilization as the specification counts it is at most 52%
   * - ``keepout``
     - check_keepout.tcl, check_keepout_gds.py
     - ``CHECK_DB``, ``CHECK_GDS``
     - no instance within 30 um of the PHY, no special or signal wire over it
       except on its own pins, no metal or fill over it in the GDS except on its
       pins, and VDDA and VSSA joined only to the PHY and their own pads
   * - ``phy-ir``
     - phy_ir.tcl, check_phy_ir.py
     - ``CHECK_DB``, ``SPEF_DIR``, ``ACTIVITY``
     - at the workload's activity (at least 95% annotated), static drop is at
       most 3% at the worst node of each rail and 1.5% at the PHY's VDD and VSS
       pins
   * - ``floorplan-final``
     - check_floorplan.tcl
     - ``CHECK_DB``
     - the floorplan and scan targets of the physical flow's checks hold
   * - ``interface-timing``
     - interface_timing.tcl
     - ``CHECK_DB``, ``SPEF_DIR``
     - every PHY and host path has non-negative slack at the slow and the fast
       corner
   * - ``antenna-strict``
     - antenna_strict.py
     - ``CHECK_GDS``, ``CHECK_DB``
     - the kit's antenna deck, edited so that a diode or driver counts only
       where the layers up to the one judged join the gate, marks nothing, and
       KLayout ran it to its last rule with status 0

``CHECK_DB`` and ``CHECK_GDS`` default to the final database and GDS in
build/flow, ``SIGNOFF_DIR`` to the output of a whole sign-off run, and
``SPEF_DIR`` to that run's parasitics. The interface timing report is written
to ``CHECK_OUT`` (build/checks) as one text file for each corner.

How the checks work
-------------------

The scan shift check writes the netlist of the database with OpenROAD and
simulates it in Verilator, with cell models from Yosys ``read_liberty`` of the
kit's slow Liberty. scripts/scan_shift_models.v adds what read_liberty leaves out
or gets wrong: the clock gates, the lockup latch, the analog pad and stand-ins
for the SRAMs and the PHY. The test bench holds ``test_mode``, ``scan_en`` and
``rst_n`` high, runs ``clk_core`` alone at 25 MHz, drives ``hin_data[7:0]`` 5 ns
after each rising edge and strobes ``hout_data[7:0]`` 35 ns after it. The pad
models pass data in both directions, so the chains are driven and read at the
chip's ports, through the pads.

The four-state check simulates the RTL in Icarus with the kit's standard cell,
I/O and SRAM models. Icarus cannot read the PHY's behavioural model (it needs the
testbench's package), so scripts/reset_x_phy.v stands in for it. Every clock
runs, ``rst_n`` is held low for 100 ns after 200 ns of unknown state, and the
outputs are sampled every nanosecond for 10 us after the release. Icarus also
refuses a few forms in the RTL, so the simulated copy rewrites them in the same
sense (an assignment pattern, two enum conditionals, whole-array copies, a genvar
index and the variable type of the top's output ports). A rewrite whose pattern
no longer matches fails the check.

The interface timing report reads the database and each corner's SPEF in its own
OpenROAD session with func.sdc and a built tree. Each row is the worst path
through one PHY pin or host port. Slack is taken from the timer, and the required
time is derived from it and the arrival.

What was run
------------

No routed database, SPEF or whole sign-off run existed yet. The checks ran on the
placed database of the flow at commit d99e0e4 (3_place, eight VCs), on a
clock-tree database of a later flow run (4_cts, eight VCs), and on a GDS written
from a placed database.

.. list-table::
   :header-rows: 1

   * - check
     - 3_place
     - 4_cts
   * - scan shift
     - pass, 8 chains of 945 to 946 flops
     - miss, chain 2 shifts in 945 cycles where the report gives 946
   * - four-state reset (RTL)
     - pass, 9 of 9 outputs known (4 unknown before ``rst_n``)
     - same RTL
   * - utilization
     - 52.32% (miss)
     - 54.95% (miss)
   * - keep-out, database
     - pass
     - pass
   * - keep-out, GDS
     - pass on the placed GDS
     - not run
   * - floorplan
     - pass, utilization open
     - pass, utilization open
   * - interface timing
     - not run (no SPEF)
     - slow: PHY ``ready`` -0.275 ns, fast: pass, both on estimated
       parasitics
   * - PHY IR drop
     - not run (no sign-off IR output)
     - not run

The interface timing figures come from a SPEF that OpenROAD wrote from placement
estimates (``estimate_parasitics -placement -spef_file``), the same file for
both corners, so they are estimates and the report is not the hand-off one.
Worst slack by group, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - PHY ``tx_data``
     - 6.727
     - 1.216
     - 8.094
     - 0.194
   * - PHY ``rx_data``
     - 7.516
     - 6.087
     - 7.546
     - 6.268
   * - PHY ``ready`` (8.333 ns bound)
     - -0.275
     -
     - 0.105
     -
   * - ``hin_data``, ``hin_valid``
     - 1.735
     - 0.411
     - 2.488
     - 0.737
   * - ``hout_data``, ``hout_valid``
     - 0.246
     - 2.922
     - 0.859
     - 3.339

Findings
--------

Lockup latch nets. scan_stitch.tcl names each lockup latch's output net after
the latch itself (``scan_lockup_1_2``), and Verilator stops on the netlist::

  %Error: netlist.v:49115:8: Found definition of 'scan_lockup_1_2' as a CELL but expected a variable

The scan check renames such nets in memory before it writes the netlist (30 on
3_place). The stitcher should give the nets a name of their own.

Lockup latch model. With read_liberty's model of sg13g2_dllrq_1 the first run
showed chain 6 one cycle short::

  SCAN CHAIN 6 length 945 checked 1000 errors 515
  SCAN CHAIN 6 follows its input after 944 cycles

The latch before ``spi_miso``'s falling-edge flop opens on the edge that clocks
the flop, and the blocking model passed the new value. The model in
scan_shift_models.v delays the latch's output by 0.1 ns, so the flop takes the
old value as the cell's timing gives, and all eight chains then passed.

Falling-edge flop without a latch. On 4_cts chain 2 shifts in 945 cycles, one
fewer than the 946 flops that the scan report gives::

  SCAN CHAIN 2 length 946 checked 1000 errors 488
  SCAN CHAIN 2 follows its input after 945 cycles

The stitcher put ``spi_miso``'s falling-edge flop straight after a rising-edge
flop of the same SPI tree. Its clock root tracing passes through the inverter,
so it sees no change of tree and adds no lockup latch, and the pair shifts in
one cycle. This is a miss of the flow, not of the simulation: the tester would
need 945 cycles where the report says 946.

Scan trace on a repaired database. After the clock tree, check_floorplan.tcl
lost chain 1 at 940 flops (``does not reach it``) while the simulation shifted it
whole. Repair had upsized a functional mux to sg13g2_mux2_2, the scan-out mux's
cell, and one of its A1 inputs sat on the chain. The check now knows the scan-out
muxes by their names, and traces through hold delay cells and resized scan flops
too. Its keep-out wire test read the bounding box of each signal net's wire,
which this OpenROAD gives only as an unreadable optional, so it now rebuilds the
shapes from the wire decoder (scripts/wire_shapes.tcl).

Each check on a bad input
-------------------------

Every bad input was made by hand in the build folder and is not kept.

Scan shift, on a copy of 3_place in which the last flop of chain 3 takes its scan
input from the net before the flop ahead of it, so that one flop is bypassed::

  SCAN CHAIN 3 length 946 checked 1000 errors 486
  SCAN CHAIN 3 follows its input after 945 cycles
  scan_shift: FAIL: 1 of 8 chains do not shift

Four-state reset, on a copy of the RTL whose ``pad_valid`` register in
``hout_port`` resets to ``1'bx``::

  RESET_X UNKNOWN hout_valid: 27 samples, first at 301.0 ns (1.0 ns after release)
  reset_x: FAIL: 1 control outputs are unknown after the reset

Utilization, on a copy of 3_place without the retry SRAM, and on a report without
the figure::

  utilization: FAIL: 8 SRAMs and 1 PHY instances, 9 and 1 expected
  utilization: FAIL: empty.json gives no utilisation_pct figure ('utilisation_pct')

Keep-out, on a copy of 3_place with a buffer 10 um below the PHY, a Metal3 wire
across it, a TopMetal1 strap into it and the VDD pin of ``u_pad_vdd_e0`` on VDDA.
A Metal2 wire that ends on ``tx_data[0]`` was added as well and is not counted::

  MISS cells                  1 instances within 30.0 um of u_phy {keepout_fault_buffer (sg13g2_buf_1)}
  MISS special wires          1 special wire shapes over u_phy off its pins {VDD TopMetal1 at 3654.24 1124.24}
  MISS signal wires           1 of 2 routed signal nets over u_phy off its pins {hin_ready Metal3 at 3304.14 1364.14}
  MISS VDDA                   PHY pin joined, 2 of 2 pads, 1 other pins u_pad_vdd_e0/vdd

The GDS part ran on the PHY abstract placed in a top cell with a Metal3 wire and
a Metal5 fill square over it, and a Metal2 wire onto ``tx_data[0]``::

  MISS Metal3 (30/0): 1 shapes, 128.0 um2 over the PHY, within (3354.24,1364.24;3994.24,1364.44)
  MISS Metal5 (67/22): 1 shapes, 25.0 um2 over the PHY, within (3454.24,1264.24;3459.24,1269.24)
  keepout_gds: FAIL: 2 layers have metal over serdes_phy off its pins

PHY IR drop, on a voltage file that OpenROAD's own analysis wrote for the placed
database at 1.08 V, with a VSS file made from it at twice the drop::

  MISS u_phy/VSS: 30.4 mV, 2.81% of 1.08 V over 1 nodes, limit 1.5%
  phy_ir: FAIL: 1 PHY supply pins above 1.5%

Floorplan, on a copy of 3_place with TX SRAM 1 moved 10 um east in R0 and the
``hin_data[3]`` and ``hout_data[3]`` pads swapped::

  MISS south row orientation        u_core.u_tx_buffer.u_sram[1].u_macro R0, wanted MX
  MISS south row channel            40.35 um west of u_core.u_tx_buffer.u_sram[2].u_macro, at least 50.0
  MISS SRAM pin side                u_core.u_tx_buffer.u_sram[1].u_macro, 372 signal pins off the edge facing the central band
  MISS pad order south              45 pads, first difference at position 8: u_pad_hout_data_3
  Floorplan check failed: 5 misses, 1 open, on floorplan_bad.odb

On the keep-out copy above it also gave ``MISS keep-out wires  2 wires or straps
over u_phy beyond its pins``.

Interface timing, on 4_cts with the estimated SPEF, in which the net of
``tx_data[5]`` was given 1000 kohm between its driver and the PHY::

  PHY tx_data  max  phy_tx_data[5]_sg13g2_dfrbpq_1_Q/Q  u_phy/tx_data[5]  9.719  14.826  -5.107 VIOLATED
  interface_timing slow: FAIL, 231 paths, 2 violated, 0 without a path

IR at the PHY, rewritten
------------------------

Sign-off's ir does not run on this design (signoff/pending, the tool's netlist
loop), so the IR check now makes its own analysis: scripts/phy_ir.tcl runs
OpenROAD's static analysis of VDD and VSS on the final database from the
supply pads, and scripts/check_phy_ir.py judges its voltage files. Given the
third pass's VDD file with the PHY's node taken out, it fails::

  phy_ir: FAIL: bad/VDD.voltage.csv has no node of u_phy/VDD

On the third pass itself it fails on the drops (runs/signoff_pass3.rst). A node
that the analysis could not solve reads nan in the file and fails the check
too.

Sources of the IR check
-----------------------

An earlier version of this record said that OpenROAD's analysis fed VDD and
VSS from the supply pins of every pad cell, which would leave the pad ring's
resistance out. It does not. The analysis takes the net's top-level pins as
its sources, with every TopMetal2 node under each pin. On the sixth pass these
are the bond pads of the four VDD/VSS pad pairs (25 source nodes on VDD). The
other pad cells' supply bands abut into the pad ring bus and carry current, so
the south pads, which have no core supply pad near them, read 6.6 mV below VDD.
Fed from every pad cell instead, the sixth pass would read 1.42% and 2.16% at
the worst nodes and 0.22% and 0.19% at the PHY.

The earlier try that took the supply pins off every other pad cell stopped at
PSM-0069 because the west and east VDD pads (``u_pad_vdd_w``,
``u_pad_vdd_e0``) have no strap of their own from the core ring, while every
VSS pad does. They reach the ring through the pad ring bus and their
neighbours' straps. Without the bus they are islands, and the connectivity
check, which starts at the west VDD bond pad, then reported the whole core as
unconnected::

  [DEBUG PSM-check] Starting at: Node: (75.0000, 833.0000) on TopMetal2
  [WARNING PSM-0039] Unconnected instance FILLER_280_24/VDD at location (378.720um, 1421.280um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

With no pin at all the analysis quietly feeds a bump array over the top layer
(PSM-0073), and VDD then read 1.33%, which would pass. phy_ir.tcl therefore
checks, before the analysis, that every VDD and VSS pin sits on the bond pad of
a core supply pad and that every such pad has one, and records the pads.
check_phy_ir.py fails without that record and prints the drop at each source
pad. On the sixth pass's database the figures are unchanged (VDD 1.80%, VSS
2.60%, PHY pins 0.66% and 0.62%, 3 min 45 s on two CPUs). It fails as it
should on a copy of the database without the east VDD bond pad's pin, on a
record that names a pad with no node, and with the PHY's power set to 300 mW::

  phy_ir: FAIL: VDD sources: 3 of 4 sg13g2_IOPadVdd pads, 0 pins elsewhere, none at {u_pad_vdd_e0}
  phy_ir: FAIL: bad/record/VDD.voltage.csv has no node of the supply pads u_pad_vdd_e1
  MISS u_phy/VDD: 35.7 mV, 2.98% of 1.2 V, limit 1.5%
  phy_ir: FAIL: 4 drops over their limit

Gate-level simulation of the final netlist
------------------------------------------

Sign-off's gatesim cannot build its bench on the final netlist
(signoff/pending), so ``gate-sim`` runs the testbench on that netlist itself.
scripts/gate_sim.py writes the netlist of ``CHECK_DB`` with OpenROAD as the scan
shift check does, without the physical-only cells, and builds it in Verilator
with the bench files of design.json around it as ``dut``. Every run of
design.json starts from four states, three random ones (seeds 1 to 3) and all
ones, which set every flop, latch, SRAM word and uninitialized bench variable.
``+period_ns`` is the first clock's period, as in the bench check. A
run passes when its last line is ``BENCH PASS`` and no line holds ``BENCH
FAIL`` or a Verilator error. A build error, a missing file or cell model, a run
past 600 s and a non-zero exit all fail the check.

The cell models have no delay:

.. list-table::
   :header-rows: 1

   * - cells
     - model
   * - standard cells, including the scan flops with asynchronous reset
     - Yosys ``read_liberty`` of the kit's slow Liberty
   * - clock gate sg13g2_slgcp_1
     - scan_shift_models.v, enable latched while ``CLK`` is low
   * - lockup latch sg13g2_dllrq_1
     - scan_shift_models.v, output 0.1 ns late
   * - digital pads
     - Yosys ``read_liberty`` of the kit's I/O Liberty
   * - sg13g2_IOPadAnalog
     - scan_shift_models.v, an empty cell
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - the kit's Verilog model with ``FUNCTIONAL`` defined (its behavioural
       core, without timing checks)
   * - serdes_phy
     - views/serdes_phy_model.sv, as in RTL simulation

The clock gate's latch is the only latch in the functional paths. It changes
only while ``CLK`` is low, when the gated clock is low anyway, so no flop can
take a latch value from the edge that opens it. The lockup latches feed only
scan inputs, which ``scan_en`` at 0 deselects. The analog pad can stay empty
because the PHY model exchanges symbols through the testbench package and
nothing is carried on the PHY's pad lines. The testbench ties ``scan_en`` to 0
and holds ``test_mode`` at 0, except for the one capture-mode register read of
the ``spi`` run.

On the sixth pass's database (7_eco, 47,736 instances of 55 cells) all 48 runs
passed, and both figures equal those of RTL simulation.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time of a run
     - result, every start
   * - ``workload``
     - 134 us
     - 3.0 to 3.1 s
     - ``FIGURE core_cycles_per_100_words 243``, ``BENCH PASS``
   * - ``ack_latency``
     - 27 us
     - 0.6 s
     - ``FIGURE ack_latency_core_cycles 17``, ``BENCH PASS``
   * - ``link_errors``
     - 211 us
     - 4.0 to 4.8 s
     - ``BENCH PASS``
   * - ``skew``
     - 88 us
     - 1.8 to 2.0 s
     - ``BENCH PASS``
   * - ``credits``
     - 276 us
     - 5.3 to 6.2 s
     - ``BENCH PASS``
   * - ``host_skid``
     - 142 us
     - 2.0 to 3.2 s
     - ``BENCH PASS``
   * - ``resets_mid``
     - 196 us
     - 3.8 to 4.7 s
     - ``BENCH PASS``
   * - ``resets_min``
     - 505 us
     - 8.8 to 10.9 s
     - ``BENCH PASS``
   * - ``spi``
     - 551 us
     - 11.0 to 11.4 s
     - ``BENCH PASS``
   * - ``qos``
     - 261 us
     - 4.3 to 5.5 s
     - ``BENCH PASS``
   * - ``lane_restart``
     - 133 us
     - 2.2 to 3.1 s
     - ``BENCH PASS``
   * - ``onesided_reset``
     - 202 us
     - 3.6 to 4.4 s
     - ``BENCH PASS``

The whole check took 13 min 38 s on eight CPUs. Writing the netlist took 8 s
and the build 778 s, nearly all of it the C++ compiler on the bench's test
process, which Verilator turns into one coroutine of about 136,000 lines. The
compiler runs at -O1 because Verilator's -Os took 17 min for the same run
times. The 48 runs add up to 222 s and took about half a minute side by side.
Verilator evaluates the flattened netlist about as fast as the RTL, so every
run fits and none is left out.

The check fails on a kit folder without the SRAM's Verilog model::

  gate_sim: FAIL: .../sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v does not exist

It also fails on a copy of the netlist in which one XOR of the CRC-16 in
``dll_tx`` (``u_core.u_dll_tx.f1_word[11]_sg13g2_xor2_1_A``) was made an
sg13g2_and2_1. Frames to the far end then fail its CRC check and are resent
again and again, so no packet arrives upstream, and 44 of the 48 runs fail::

  BENCH FAIL 72459000: workload: a direction carried nothing in the window
  BENCH FAIL 241389000: RESENDS is 86, expected zero
  delivered: 0 packets (0 words) upstream, 90 packets (4327 words) downstream
  BENCH FAIL 93 errors in workload
  gate_sim: FAIL: 44 of 48 runs did not pass, logs in .../bad/out

The four ``ack_latency`` runs still pass, because they send only downstream
frames and time the chip's ACKs. This is why the check keeps every run rather
than a short selection.

The check leaves some things out. The cells have no delay, so timing stays with
static timing analysis. Verilator has two states and never shows an unknown
value, for which the four start states stand in. Scan shift and capture are not
run here, apart from the one capture-mode read, and the scan shift check covers
shifting. The synthesized netlist is left to sign-off's gatesim, which passes on
it.

Not checked yet
---------------

* The IR check uses an estimate of the PHY's own power (doc/integration.rst).
  Its activity is the workload's window since the seventh pass.
* Inside the pad cells, which are LEF abstracts, the IR analysis joins the
  supply bands and the bond pad through its own 1 mohm links. Bond wires and
  the package are left out. The pads' whole Liberty power (44.8 mW of 180 mW)
  is drawn from VDD and VSS, including the share that belongs to the I/O
  supply, which is pessimistic along the ring.
* The four-state check runs the RTL only, with a stand-in PHY and constant host
  inputs. The scan check holds the SRAMs' read data at zero, which shifting does
  not select.

Power and IR at the workload
----------------------------

The gate-level simulation dumps the ``workload`` test's throughput window as
VCD under a top (scripts/power_window.sv) that instantiates the testbench
unchanged. The testbench prints no time for its window, so the top repeats its
delays (40 us from 15 us after the packets are queued) and gate_sim.py fails
the run unless the words counted there equal the bench's own line. A record
beside the VCD names the window and the database's sha256. Verilator's SAIF
counted from time 0 whatever ``$dumpoff`` said, so VCD is used. OpenSTA's
``read_vcd`` stopped on the real-valued variables of the bench
(``Error: power_estimate.tcl, 35 stoll``), which gate_sim.py strips. The power
estimate splits the pads' internal power between VDD and IOVDD by the
Liberty's ``related_pg_pin``, in a second OpenROAD session with a run-time copy
of the kit's pad Liberty. On the sixth pass's database the estimate read 110.63
mW at 99.51% annotated, and the IR check 1.14% on VDD, 0.85% on VSS and 0.40%
and 0.36% at the PHY's pins. The seventh pass's figures are in runs/pass7.rst.

Each check failed as it should on a bad input (files in a scratch folder)::

  power_estimate: FAIL: .../bad/none/workload.vcd does not exist (the gate-sim check writes it)
  phy_ir: FAIL: .../bad/none/workload.vcd does not exist
  power_estimate: FAIL: .../truncated/workload.vcd ends within a line, so it is cut short
  power_estimate: FAIL: .../cutline/workload.vcd covers 32458.800 to 42932.601 ns, the window is 32458.800 to 72458.800 ns
  power_estimate: FAIL: workload.vcd was written from .../7_eco.odb, not from .../6_final.odb
  power_estimate: FAIL: 13.67% of the pins take their activity from the simulation, at least 95% needed
  phy_ir: FAIL: 13.67% of the pins take their activity from the simulation, at least 95% needed

The last two ran on a VCD with every ``u_core`` scope removed. In that run the
drop at the default activity on the unannotated core read 3.52% and 4.26%,
which is why the check never falls back to it. The activity run's own verdict
was seen to fail (``no line ACTIVITY WINDOW, workload:, FIGURE``) by calling it
on the ``ack_latency`` test directly, not through the make target. A broken
netlist was not run through the whole ``gate-sim`` target for this.

The floorplan check's ``supply pad stubs`` row failed on the sixth pass's power
grid (``6 of 8 core supply pads with a stub of their own net from the ring,
none at u_pad_vdd_e0, u_pad_vdd_w``) and passes on the seventh.

Stricter antenna deck
---------------------

The kit's antenna deck counts a diode or a driver's diffusion that joins a
net only on a higher metal, so it passes gates that are exposed while the
lower layers are etched. ``antenna-strict`` runs a copy of that deck made at
run time by the sed of the sign-off command's closing notes (ihp-sg13g2),
which counts them only where the layers up to the one judged join the gate.
The copy, the report (antenna_strict.lyrdb) and KLayout's log go into
``ANTENNA_OUT``, by default ``CHECK_OUT``/antenna_strict. The deck runs with
``ANTENNA_THREADS`` threads on ``ANTENNA_CPUS`` (4 on CPUs 11 to 14), so two
runs can go side by side in their own folders. The target stops before KLayout
if the copy differs from the kit's deck in other than exactly the four edited
lines, because a kit whose deck no longer takes the edits would quietly run
the stock rules.

antenna_strict.py prints one line for each gate polygon that carries a
marker, with its rules, its cumulative ratio and the instance of ``CHECK_DB``
under it (fill and decap cells left out), and fails on any marker. The deck
logs each rule before it runs it and nothing after ``Executing rule Ant.i``,
and KLayout writes the report only at the end, so that line alone does not
show a finished run. The target appends KLayout's exit status and wall time
to the log, and the script passes only when that status is 0, the deck's last
line is ``Executing rule Ant.i``, no line holds ``ERROR``, and the report
parses, names ``spfi_chip`` and holds a category for each of the deck's 31
rules. The names come from ``CHECK_DB`` alone, so it must be the database of
the same GDS.

The check ran once on release 1.0's GDS (build/flow/7_eco.gds of run
``release_7689899``, whose sha256 was the same before and after) as run
``strict_release10`` on 2026-12-26::

  make antenna-strict CHECK_OUT=build/checks_release10

It failed, as it must on this layout, with the four nets that the eighth pass
listed (runs/pass8.rst, Stricter antenna deck). Each net fails Ant.b on
Metal4, Metal5, TopMetal1 and TopMetal2 at both gate polygons of one input,
with no diode that counts, so 32 markers on 8 gate polygons (two of the
eight MISS lines are shown)::

  antenna_strict: deck ran to its end in 2206 s on build/checks_release10/antenna_strict/antenna_strict.lyrdb
  MISS gate 1934.74,767.93 to 1934.87,768.67 um: Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, ratio 202.42, u_core.u_tx_buffer.port_data\[2\]_sg13g2_dfrbpq_1_Q (sg13g2_sdfrbpq_2)
  MISS gate 2042.54,888.89 to 2042.67,889.31 um: Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, ratio 202.68, hold25822 (sg13g2_dlygate4sd3_1)
  antenna_strict: FAIL: 32 markers on 8 gate polygons

.. list-table::
   :header-rows: 1

   * - gate polygons (um)
     - instance
     - cell
     - cumulative ratio, limit 200
   * - 1740.05,1417.98 and 1740.67,1419.68
     - ``u_core.u_rx_buffer`` length mux (``stream_length[3]`` cone)
     - sg13g2_a22oi_1
     - 200.05
   * - 3453.66,382.54 and 3453.66,384.12
     - ``place21718``
     - sg13g2_buf_1
     - 200.54
   * - 1934.74,767.93 and 1935.62,769.40
     - ``u_core.u_tx_buffer.port_data[2]`` flop
     - sg13g2_sdfrbpq_2
     - 202.42
   * - 2042.54,888.89 and 2042.54,890.86
     - ``hold25822``
     - sg13g2_dlygate4sd3_1
     - 202.68

The check holds the deck's limit of 200, not the 220 that the closing notes
let stand under this reading, so release 1.0 stays a failing input until the
four nets are repaired. KLayout took 2206 s (36 min 46 s), and the whole
target 36 min 49 s. Its CPU time was 2219 s, so the deck ran on one CPU at a
time although it was given four threads. It runs in deep mode, and the log
reports the threads for tiling mode only. The eighth pass's run at three
threads took 35 minutes.

The script failed as it should on copies in a scratch folder: the report cut
at 24,000 bytes, an empty report, no report, and the log cut at its 80th
line. KLayout's own error, here on a GDS that does not exist, fails the target
too::

  antenna_strict: FAIL: .../cut.lyrdb cannot be parsed, so it may be cut short (unclosed token: line 686, column 4)
  antenna_strict: FAIL: .../empty.lyrdb does not exist or is empty
  antenna_strict: FAIL: .../none.lyrdb does not exist or is empty
  antenna_strict: FAIL: .../cut.log: the deck stopped before its last rule, last step 'Executing Ant.e_Metal5'
  antenna_strict: FAIL: .../antenna_strict.log: ERROR: In .../antenna_strict.drc: 'source': Unable to open file: .../none.gds (errno=2) in Layout::read

Before release 1.1 it had passed only on three kit cells placed under a top
cell named ``spfi_chip``. On release 1.1's GDS (run ``strict_eco``, 2195 s) it
passes with no marker (runs/eco_antenna.rst).
