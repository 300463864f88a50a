# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds the pad ring, nine virtual channels
buffered in four TX and four RX two-port SRAMs, a QoS scheduler, a data link
layer that frames, acknowledges and retries from a ninth SRAM, a lane layer with
8b/10b coding and deskew, and an SPI register bank, all around a black-box SerDes
PHY in the north-east corner. The chip is one flat level, `spfi_chip`.

![Routed layout of the eighth pass](doc/images/routed_pass8.png)

The eighth pass's routed layout: Metal5 and the top metals over the cells,
the SRAM rows north and south of the logic, the host band along the south
pads, and the PHY's outline with its keep-out in the north-east corner. Every
core supply pad joins the core ring by a stub of its own net.

## State

The design has been through eight passes to GDS, the last six on the frozen
RTL and outline, each with a whole sign-off run. It is **not signed off**.
Release 1.0 is commit 7689899, whose clean rebuild repeated the eighth pass
to the bit (see Release 1.0).
The eighth pass (runs/pass8.rst) ran the flow of commit b5a3505, which puts the
tree stage's port registers in name order, so that a rebuild repeats the
routes, and lets the ECO buffer every driver from 85% of its capacitance
limit. It started from the placed database of a clean rebuild of 461c3d9,
whose synthesis, power grid and placement equal the seventh pass's to the
bit. Its whole `signoff run --record` from a clean clone of commit 7dcfef0
(run `signoff_pass8`) ended SIGNOFF OPEN, with every miss on signoff/pending.
Sign-off figures below and runs/signoff.csv come from that run, and the own
checks' figures and the hand-off views from the same databases and extraction
(run `pass8`). The FCT proofs' figures come from commits 78eceb6 and a2e01e9,
the mutant and coverage figures from the sign-off run, and placement's from
the run `est6` of the place stage as CI runs it, which the seventh pass, and
with it the eighth, repeats to the bit.

**RTL freeze** is declared at commit 865418c, which sets `VC_COUNT` to 9.
From there on an RTL change needs a reason from a report, a review or a
failing test. The outline follows from it: the cell area after global route at
nine VCs (1,003,126 um2, run `outline_vc9`) plus the growth that detailed
routing and the ECO gave in the second pass (2,668 um2) is 1,005,794 um2, and
with the SRAMs and the PHY (1,663,051 um2) at 52% the core needs 375 rows of
3.78 um on its 3629.28 um width. The die is 4360 um wide, set by the south pad
row, and 2132 um high (doc/spec.rst, Floorplan). Its 9,295,520 um2 meet the
specification's outline goal exactly.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| sustained payload | at most 256 core cycles per 100 words | 243 | bench `workload`, `signoff_pass8` |
| ACK latency | at most 30 core cycles | 17 | bench `ack_latency`, `signoff_pass8` |
| bench runs | every run passes, 40 s together | 12 of 12 pass; 32.8 s of simulation together (30.2 s in `release_7689899`) | `signoff_pass8` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 | `signoff_pass8` |
| coverage | 90% of lines and of branches | 99.34% of lines, 98.67% of branches | `signoff_pass8` |
| FCT of each VC resent | at least every 1024 core cycles | at most 577 apart, proved for takes within 32 cycles, a take that is not proved (waits of 19 cycles reached with the real `lane_tx`) | `make formal`, `make -C formal take_lane` (doc/spec.rst, dll_tx pipeline) |
| synthesized cells | about 31,000 planned, 62,000 ceiling | 30,932 at nine VCs | `signoff_pass8` |
| die area | at most 9,295,520 um2 | 9,295,520 um2 (4360 x 2132 um) | `signoff_pass8` |
| global-route overflow | none | none at placement's estimate and at global route | `est6` (runs/place_estimate.rst), `pass8` (global route) |
| routed timing, every mode and corner | setup and hold met | met (slack 63 of 63, setup 0.107 ns, hold 0.014 ns, sign-off's extraction) | `signoff_pass8` |
| clock port skew | at most 0.5 ns, 1.2 ns in test modes | met (clocks 21 of 21) | `signoff_pass8` |
| slew, capacitance, fanout | the kit's and the specification's limits | met (electrical 28 of 28) | `signoff_pass8` |
| utilization (cells, SRAMs and PHY over the core) | 52% | 51.75% | `pass8` (own check, with sign-off's placement figure) |
| scan chains | eight | eight of 1022 flops, shift simulated through every chain | `pass8` |
| power at the workload (own estimate, sign-off's cannot build) | no limit | 110.7 mW from Liberty (VDD 49.0, IOVDD 61.7) plus 25 mW estimated for the PHY, 99.46% of pins annotated | `pass8` (runs/pass8.rst, Own checks) |
| static IR drop at the workload (own check, sign-off's cannot build) | at most 3% per rail, 1.5% at the PHY | VDD 1.14%, VSS 0.85%; PHY pins 0.39% and 0.36% | `pass8` |
| interface timing, PHY and host paths | met at slow and fast | 231 paths met at both (runs/interface_timing.rst) | `pass8` |
| DRC | clean | AFil.g2 in 5 windows over the PHY's abstract; every other main-deck and density rule clean (the tool notes the kit pads' Pad.fR markers and does not count them); extra rules left out | `signoff_pass8` |
| LVS | clean | clean (27 of 27) | `signoff_pass8` |
| gate-level simulation of the final netlist (own check, sign-off's cannot build) | every bench run passes | 49 of 49 (12 runs from four start states, and the workload's activity run), figures 243 and 17 as in RTL | `pass8` |
| pad list | the specification's pad budget | 86 pads in their groups, south row in the replaced part's order (doc/pad_list.rst) | `pass8` |

Closed: the specification, interface, design review, flow and integration
documents, the Murphi models (`make model`) and every counterexample as a
directed bench case, the Python reference model, every RTL unit at full size,
`VC_COUNT` at the setting nearest 31,000 cells, the PHY views, the SDCs of the
three modes, the flow from synthesis through placement, clock trees, global and
detailed routing, an ECO stage on sign-off's own extraction, fill, seal ring,
GDS and the 21 hand-off views (`make views`, with the pad list and the
interface timing report), `signoff --early` on the placed database, the
project's own checks (scripts/checks.mk: scan shift, four-state reset,
gate-level simulation of the final netlist, power at the workload,
utilization, keep-outs, IR at the workload, floorplan, interface timing), each
seen to fail once on a bad input (runs/own_checks.rst, runs/pass7.rst), and
`make signoff`, which rebuilt the sixth pass to the bit from a clean checkout
of 7b3fa4d in 3 hours 33 minutes at twelve threads
(runs/make_signoff_7b3fa4d.rst), and again the eighth pass from a clean
checkout of the release commit 7689899 in 2 hours 46 minutes (run
`release_7689899`, runs/make_signoff_7689899.rst). Since commit b5a3505 the
tree stage takes the port registers in name order; before, it took them in
the order of their handles' addresses, and the clean rebuild of the earlier
candidate 461c3d9 routed differently from the seventh pass and failed one
pin's capacitance (runs/make_signoff_461c3d9.rst). On the eighth pass's layout setup, hold,
clock skew, slew and capacitance, crossings, the `rtl` comparison, LVS, the
outline goal and every own check pass. Every core supply pad joins the core
ring by its own stub. Every bench run passes within 40 s together, coverage
and mutants meet their bars and run in CI, and RTL freeze and the outline are
declared. Design review item F6 has its bench case (a one-word drain on every
VC in `credits`), which passes, and proofs of the FCT scheduler's bounds (`make
formal`), which show that the link's 1024-cycle resend requirement is met
while the output register takes an FCT within 32 cycles.

Open (the sign-off checks among them are listed in signoff/pending with their figures):
- DRC: the project's fill leaves Activ under 25% in five 800 um windows over
  the PHY's abstract, which draws no Activ, so only the PHY's own layout can
  fill them (the integration notes give the Activ that its area must bring in
  each window, at most 20.8%). Every other main-deck and density rule passes.
  The kit's extra rules are left out, as at a release of this size.
- Three findings are the tool's (rows starting 'tool:'): the bond pad ports
  counted as signal nets above Metal5 (routing), and the flattened model of
  the analog supply pads, which stops power, ir and the final netlist's
  gatesim. Each was retried with signoff 1.6d in the fifth to eighth
  passes, in the run of 7b3fa4d, and alone on the sixth, seventh and eighth
  passes' databases, the last on 2026-12-26 (runs/tool_retry.rst).
  Own checks stand in for each: the floorplan check's signal layers, the power
  estimate and the IR check at the workload's activity from the gate-level
  simulation, and that simulation of all twelve bench runs on the final
  netlist.
- Design review item F6: the specification's former bound of 8 x `VC_COUNT`
  (72) core cycles from a count change to its FCT does not hold. Its proof
  fails at 73 cycles when the FCT register's takes fall into step with the
  scan. The proved bound is 609 cycles, for takes of the FCT word within 32
  cycles, and that take is not proved. With the lanes as proved rates, a proof
  on the data link layer (`make -C formal take`, which fails as a whole)
  reaches waits of 23 cycles with NACKs. With the real `lane_tx`, its FIFO and
  both clocks (`make -C formal take_lane`, outside `make formal`), waits of
  16, 18 and 19 cycles after a realignment are reached, no wait of 20 was
  found, and a take within 24 is undecided after 40 minutes of k-induction.
  ABC's PDR left takes within 24 and within 32 undecided after 200 minutes
  each (`make -C formal take_lane_pdr`, run `take_lane_pdr` on the frozen
  RTL of 865418c).
  The bench runs measured at most 6 cycles. The bench's own check still holds
  FCTs to the 72 cycles, which its traffic meets (tb/README.rst, Limits of the
  testbench).
- Mutant survivors that no pin shows (tb/README.rst): the dll_tx output
  register's load, which changes only the order or the PHY cycle of the first
  words after the lanes align, and the clock gates' test-enable reset term,
  which the mutant check's all-ones start hides (it fails ten of the twelve
  runs from a start of zeros).
- The IR check counts each pad's whole internal power on VDD and VSS, part of
  which the pads draw from IOVDD, so its figures are somewhat pessimistic. The
  PHY's 25 mW is our estimate, and the analysis must be run again with the PHY
  team's figure.
- Hold slack is thin: 0.014 ns at the slow corner in the test modes, and
  0.040 ns at the fast corner (run `signoff_pass8`). It meets sign-off, and
  a change of the layout's routes can take it either way.
- The kit's antenna deck made stricter as the sign-off command's notes
  give it (a diode or driver counts only where the layers up to the one
  judged join it) marks 4 nets at cumulative
  ratios of 200.05 to 202.68 against 200, under the 220 that those notes let
  stand; the flow's check and sign-off's pass them (runs/pass8.rst, Stricter
  antenna deck).

## Release 1.0

Release 1.0 is commit **7689899**: the eighth pass's flow (stage inputs of
commit b5a3505), the figures above, and runs/signoff.csv from run
`signoff_pass8`. Later commits change records and documents only.

`make signoff` ran once from a clean clone of 7689899 with build/ empty (run
`release_7689899`, 2 hours 46 minutes at twelve threads,
runs/make_signoff_7689899.rst). It rebuilt every stage's database to the bit
of the eighth pass's, wrote the 21 views, and ended SIGNOFF OPEN with 25
checks passed and `record` at 16 of 16; every own check passed. Every figure
of the table above matches it but one: the bench's simulation time, 30.2 s
against 32.8 s, which is wall time and follows the machine's load; both are
within 40 s.

What is signed off: nothing by the sign-off command, whose verdict is OPEN,
not PASS. Every check that it judges in full passes: timing in every mode and
corner, clocks, slew and capacitance, crossings, equivalence, the `rtl`
comparison, LVS, antenna, grid, bench, coverage, mutants and the goals. What
is not, and why:
- DRC: AFil.g2 in five 800 um windows over the PHY's abstract, which draws no
  Activ; only the PHY's layout can fill them (integration notes, Activ
  density).
- routing, power, ir and the final netlist's gatesim: rows whose finding is
  the tool's (signoff/pending, 'tool:'), retried with signoff 1.6d in this
  run; the floorplan check, the power estimate, the IR check and the
  gate-level simulation stand in for them and pass.

The listed weaknesses under Open above stand with the release.

The earlier candidate 461c3d9 (the seventh pass's flow) is not a release: its
clean rebuild (run `release_461c3d9`, 3 hours 8 minutes at twelve threads)
ended SIGNOFF FAIL on `electrical`, one pin of `u_rx_buffer` at 325.1 fF
against 300 fF, after routing differently from the seventh pass.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools it runs beside: Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
KLayout, rumur (for `make model`), SymbiYosys with Yices (for `make formal`), Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the project's tests, as CI runs them: reference model, bench, coverage and mutants, flow through placement, early sign-off, floorplan check |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the FCT scheduler's timing proofs with SymbiYosys, about eight minutes (outside CI) |
| `make -C formal take` | the FCT take latency on the data link layer and the lane rates it assumes, which still fails (outside CI) |
| `make -C formal take_lane` | the FCT take latency with the real `lane_tx` and both clocks: the refuted waits and the undecided bound of 24, which fails on its 40-minute time-out (outside CI) |
| `make -C formal take_lane_pdr` | the same takes within 24 and 32 cycles by PDR, each undecided and failing on its 200-minute time-out (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make -C flow synth floorplan scan pdn place cts grt route final gds` | one flow stage each, into build/flow |
| `make -C flow check` | the floorplan and scan check on the placed database |
| `make views` | the 21 hand-off views of the ECO database into build/views: GDS, LEF, Liberty and SPEF at three corners, netlist, the three SDCs, the PHY's views, the pad list and the interface timing report (doc/integration.rst) |
| `make signoff` | from a clean build: the flow to GDS and the views, the whole sign-off, then the own checks |
| `make own-checks` | the project's own checks on build/flow and build/signoff |
| `signoff run signoff/spfi_chip.toml` | the whole sign-off |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, its far-end and host models, and its test plan |
| views/ | the PHY's LEF, Liberty, stub and behavioural model |
| constraints/ | one SDC per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their Makefile |
| model/ | Murphi models and the Python reference model |
| formal/ | SymbiYosys proofs of the FCT scheduler's timing |
| tests/ | reference-model tests and the generated cases the bench reads |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review, flow and integration notes |
| runs/ | the table of runs and a record of each |
