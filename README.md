# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds the pad ring, nine virtual channels
buffered in four TX and four RX two-port SRAMs, a QoS scheduler, a data link
layer that frames, acknowledges and retries from a ninth SRAM, a lane layer with
8b/10b coding and deskew, and an SPI register bank, all around a black-box SerDes
PHY in the north-east corner. The chip is one flat level, `spfi_chip`.

![Placement at nine VCs](doc/images/placed_outline_vc9.png)

The third pass's routed layout (Metal5 and the top metals over the cells) is
in doc/images/routed_pass3_vc9.png. The picture is CI's placement of commit
a1bbf6c at nine VCs on the frozen
4360 x 2132 um outline (run `outline_vc9`): the host band along the south
pads, the logic between the two SRAM rows, and the PHY in the north-east corner
with its keep-out.

## State

The design has been through three passes to GDS, the last on the frozen RTL and
outline, and one whole sign-off run of that pass by `make signoff` from a clean
checkout. It is **not signed off**. Placement figures below come from commit
eb45bae as CI runs it, and the others from the run that the table names; later
commits change only documents, records and comments.

**RTL freeze** is declared at commit 865418c, which sets `VC_COUNT` to 9.
From there on an RTL change needs a reason from a report, a review or a
failing test. The outline follows from it: the cell area after global route at
nine VCs (1,003,126 um2, run `outline_vc9`) plus the growth that detailed
routing and the ECO gave in the second pass (2,668 um2) is 1,005,794 um2, and
with the SRAMs and the PHY (1,663,051 um2) at 52% the core needs 375 rows of
3.78 um on its 3629.28 um width. The die is 4360 um wide, set by the south pad
row, and 2132 um high (doc/spec.rst, Floorplan).

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| sustained payload | at most 256 core cycles per 100 words | 249 | bench `workload` |
| ACK latency | at most 30 core cycles | 17 | bench `ack_latency` |
| bench runs | every run passes | 12 of 12 | `signoff run --only design,bench` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and of branches | 99.34% of lines, 98.67% of branches | `signoff run --only coverage` |
| synthesized cells | about 31,000 planned, 62,000 ceiling | 30,962 at nine VCs (8: 28,247, 10: 32,323, 11: 34,065) | `make -C flow synth` |
| clk_core WNS at placement, slow corner | -0.42 ns or better (trial bar) | +0.08 ns | `make -C flow place` |
| PHY `ready` crossing bound | 8.333 ns | met by 0.15 ns at placement | `make -C flow place` |
| global-route overflow | none | 62 estimated at placement; none at global route | `make -C flow place`, `pass3_vc9` |
| utilization (cells, SRAMs and PHY over the core) | 52% | 49.0% at placement, 51.88% with the routed area estimate | `make -C flow check`, `outline_vc9` |
| scan chains | eight | eight of 1022 flops | `make -C flow check` |
| clk_core at global route, nine VCs | setup and hold met | -0.09 ns setup, -0.38 ns hold (estimates) | `outline_vc9` |
| DRC, whole run of the third pass | clean | density rules alone fail (main deck, wells, extra rules clean) | `signoff_pass3` |
| static IR drop, third pass (own check, default activity) | at most 3% per rail, 1.5% at the PHY | VDD 4.68%, VSS 3.26%; PHY pins 2.41% and 1.71% | `signoff_pass3` |
| routed timing, third pass (frozen RTL and outline) | setup and hold met | setup -2.60 ns (hin FIFO read mux), hold -0.084 ns (extracted, func); shift-mode hold -1.04 ns | `pass3_vc9` |
| clock port skew, third pass | at most 0.5 ns, 1.2 ns in test modes | hout_refclk 0.70 ns, hin_clk met, test modes 1.32 ns | `pass3_vc9` |
| utilization of the routed third pass | 52% | 51.77% (1,000,348 um2 of cells) | `pass3_vc9` |
| routed timing, second pass (eight VCs) | setup and hold met | setup -1.20 ns, hold -0.16 ns (extracted, func); -0.61 and -0.15 ns after a second ECO | `signoff_pass2`, RTL of fdc002f |
| LVS and shorts, second pass | clean | clean (the first pass's VDD to VDDA short is fixed) | `signoff_pass2` |
| clock port skew, second pass | at most 0.5 ns, 1.2 ns in test modes | hin_clk 1.32 ns (0.60 after the second ECO), test modes 3.64 ns | `signoff_pass2` |

Closed: the specification, interface, design review, flow and integration
documents, the Murphi models (`make model`) and every counterexample as a
directed bench case, the Python reference model, every RTL unit at full size,
`VC_COUNT` at the setting nearest 31,000 cells, the PHY views, the SDCs of the
three modes, the flow from synthesis through placement, clock trees, global and
detailed routing, an ECO stage on sign-off's own extraction, fill, seal ring,
GDS and hand-off views, `signoff --early` on the placed database, the
project's own checks (scripts/checks.mk: scan shift, four-state reset,
utilization, keep-outs, IR at the PHY, floorplan, interface timing), each seen
to fail once on a bad input (runs/own_checks.rst, and runs/signoff_pass3.rst
for the IR check), and `make signoff`, which rebuilt the third pass to the bit
from a clean checkout and ran the whole sign-off, DRC included, and every own
check on it (runs/signoff_pass3.rst). Every bench run passes, coverage and
mutants meet their bars and run in CI, and RTL freeze and the outline are
declared.

Open, each listed in signoff/pending with its figure:
- The fourth pass (runs/pass4.rst, flow of eb45bae) carries every fix below,
  and its whole sign-off run passes 23 checks, electrical, clocks, crossings,
  rtl and LVS among them. It misses hold by 0.027 ns on one scan input, the
  hout_clk output by 0.52 ns in the test modes, and DRC at the power grid's
  rail stacks (TopVia1 and Metal5 markers) and in five Activ windows over the
  PHY. Its own checks were not run.
- The whole sign-off run of the third pass (runs/signoff_pass3.rst) passes 19
  checks, LVS and the main and extra DRC rules among them, and fails setup
  (-2.60 ns on the hin FIFO read pointer tree), hold, test-mode skew, hold and
  removal, hout_refclk port skew, slew and capacitance, one synchronizer stage
  before a lockup latch, the `rtl` check, fill density and the record check.
  Of the own checks, keep-out and the floorplan check fail on a 0.02 um
  overhang at a PHY pin and the IR check reads 4.68% on VDD. Each has a cause
  and a fix in a record of its own, made on that database or a pass beside it:
  the ECO on sign-off's extraction (runs/eco_pass3.rst: setup -0.63 ns, hold,
  removal and hout_refclk skew met), the clock trees and scan stitching
  (runs/clocks_pass4.rst: crossings pass, test-mode port skew 1.23 ns against
  1.2), the flop names in synthesis (runs/logic_pass3.rst: `rtl` passes), the
  project's own fill and whole-track PHY pins (runs/fill_keepout.rst: density
  passes but for five Activ windows over the PHY's abstract, the overhang is
  gone), and a power grid of 30 um straps (doc/spec.rst, Power: 3.1% on the
  same database). No routed pass carries all of them together yet.
- Two findings are the tool's (rows starting 'tool:'): the bond pad ports
  counted as signal nets above Metal5, and the flattened model of the analog
  supply pads, which stops power, ir and gatesim of the final netlist. The IR
  check at the PHY runs its own analysis in their place.
- Placement estimates 62 overflows (none remain at global route).
- Design review item F6: under one-word draining on every VC, the FCT scan could
  hold a changed count back beyond its bound. Found by reasoning, not by a run.
- Mutant survivors that no pin shows (tb/README.rst): the link reset write
  while busy, the dll_tx output register's load, and the clock gates'
  test-enable reset term.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools it runs beside: Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
KLayout, rumur (for `make model`), Python 3 with pytest, and the IHP SG13G2 kit
in `$PDK_ROOT` with the flow scripts' platform in `$FLOW_HOME`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the project's tests, as CI runs them: reference model, bench, coverage and mutants, flow through placement, early sign-off, floorplan check |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make -C flow synth floorplan scan pdn place cts grt route final gds` | one flow stage each, into build/flow |
| `make -C flow check` | the floorplan and scan check on the placed database |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of the ECO database, doc/integration.rst |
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
| tests/ | reference-model tests and the generated cases the bench reads |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review, flow and integration notes |
| runs/ | the table of runs and a record of each |
