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
outline, and it is **not
signed off**. Figures below come from commit 384eb02 (design, bench and flow to
placement, as CI runs them) unless the table names another run; later commits
change only records and lists.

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
| clk_core WNS at placement, slow corner | -0.42 ns or better (trial bar) | +0.04 ns | `make -C flow place` |
| PHY `ready` crossing bound | 8.333 ns | met by 0.15 ns at placement | `make -C flow place` |
| global-route overflow | none | 13 estimated at placement; none at global route | `make -C flow place`, `pass3_vc9` |
| utilization (cells, SRAMs and PHY over the core) | 52% | 49.1% at placement, 51.88% with the routed area estimate | `make -C flow check`, `outline_vc9` |
| scan chains | eight | eight of 1022 flops | `make -C flow check` |
| clk_core at global route, nine VCs | setup and hold met | -0.09 ns setup, -0.38 ns hold (estimates) | `outline_vc9` |
| routed timing, third pass (frozen RTL and outline) | setup and hold met | setup -2.60 ns (hin FIFO read mux), hold -0.084 ns (extracted, func); shift-mode hold -1.04 ns | `pass3_vc9` |
| clock port skew, third pass | at most 0.5 ns, 1.2 ns in test modes | hout_refclk 0.70 ns, hin_clk met, test modes 1.32 ns | `pass3_vc9` |
| utilization of the routed third pass | 52% | 51.77% (1,000,348 um2 of cells) | `pass3_vc9` |
| routed timing, second pass (eight VCs) | setup and hold met | setup -1.20 ns, hold -0.16 ns (extracted, func); -0.61 and -0.15 ns after a second ECO | `signoff_pass2`, RTL of fdc002f |
| LVS and shorts, second pass | clean | clean (the first pass's VDD to VDDA short is fixed) | `signoff_pass2` |
| clock port skew, second pass | at most 0.5 ns, 1.2 ns in test modes | hin_clk 1.32 ns (0.60 after the second ECO), test modes 3.64 ns | `signoff_pass2` |

Closed: the specification, interface and design review documents, the Murphi
models (`make model`) and every counterexample as a directed bench case, the
Python reference model, every RTL unit at full size, `VC_COUNT` at the setting
nearest 31,000 cells, the PHY views, the SDCs of the three modes, the flow from
synthesis through placement, clock trees, global and detailed routing, fill,
seal ring and GDS, `signoff --early` on the placed database, and the project's
own checks (scripts/checks.mk: scan shift, four-state reset, utilization,
keep-outs, IR at the PHY, floorplan, interface timing), each seen to fail once
on a bad input (runs/own_checks.rst). Every bench run passes, coverage and
mutants meet their bars and run in CI, and RTL freeze and the outline are
declared.

Open, each listed in signoff/pending with its figure:
- Placement on the frozen outline estimates 13 overflows (none remain at
  global route).
- The third pass (runs/pass3_vc9.rst) took the frozen RTL at nine VCs through
  the flow on the frozen outline to the ECO stage's GDS, with no global-route
  overflow and no router markers. Sign-off, with drc left out, passes LVS,
  size, structure, antennas, placement, parasitics, equivalence, grid,
  macros and the constraint checks, and misses setup by 2.60 ns on the hin FIFO's
  read pointer tree, where the flow's own estimate read +1.26 ns, so the ECO
  must read sign-off's extraction next. It also misses hout_refclk port skew,
  test-mode skew, hold and removal, slew and load limits, one synchronizer
  stage before a lockup latch, and the `rtl` check (not traced). DRC and
  gatesim were not run on it. Of the own checks, scan shift, four-state reset,
  utilization (51.77%) and interface timing pass; the keep-out and floorplan
  checks fail on one wire that overhangs a PHY pin by 0.02 um, and the IR check
  could not run.
- The second pass to GDS (runs/pass2_vc8.rst, RTL of commit fdc002f at eight
  VCs, on the earlier 2000 um die) and its whole sign-off run
  (runs/signoff_pass2.rst) fixed the first pass's short, and LVS, antennas,
  grid, macros and parasitics pass. Open: setup and hold, host clock port
  skew, the test modes' skew, hold and removal, slew on `test_mode` and
  lockup latch loads, unlisted FIFO crossings, the `rtl` check's register
  differences, fill density, and a DRC part that had not finished. Two
  findings are the tool's (rows starting 'tool:'): the bond pad ports counted as
  signal nets above Metal5, and a self-assignment in the netlist the tool
  flattens for gatesim, power and IR, so those three did not run.
- No whole sign-off run has yet finished its DRC part (the second pass's run was
  stopped after 85 minutes in one part), and `make signoff` has not been run end
  to end from a clean checkout; the passes were run stage by stage with
  `make -C flow eco` and `signoff run`.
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
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
| doc/ | specification, interface, design review and flow notes |
| runs/ | the table of runs and a record of each |
