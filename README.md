# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds the pad ring, eight virtual channels
buffered in four TX and four RX two-port SRAMs, a QoS scheduler, a data link
layer that frames, acknowledges and retries from a ninth SRAM, a lane layer with
8b/10b coding and deskew, and an SPI register bank, all around a black-box SerDes
PHY in the north-east corner. The chip is one flat level, `spfi_chip`.

![Placement at eight VCs](doc/images/placed_rtl_timing_vc8.png)

The picture is the placement of commit 71240aa at eight VCs (run
`place_rtl_timing_vc8`): the host band along the south pads, the logic between
the two SRAM rows, and the PHY in the north-east corner with its keep-out.

## State

This is a trial netlist with a first pass through routing, and it is **not
signed off**. Figures below come from commit 71240aa (design and flow) unless
the table names another run; later commits change only records and lists.

| target | specification's limit | measured | run |
| --- | --- | --- | --- |
| sustained payload | at most 256 core cycles per 100 words | 244 | bench `workload` |
| ACK latency | at most 30 core cycles | 17 | bench `ack_latency` |
| bench runs | every run passes | 11 of 12 (`qos` fails) | `signoff run --only design,bench` |
| clk_core WNS at placement, slow corner | -0.42 ns or better (trial bar) | +0.13 ns | `place_rtl_timing_vc8` |
| PHY `ready` crossing bound | 8.333 ns | met by 0.15 ns at placement | `place_rtl_timing_vc8` |
| global-route overflow | none | 1,010 estimated at placement; none at global route in the first pass | `place_rtl_timing_vc8`, `pass1_vc8` |
| utilization (cells, SRAMs and PHY over the core) | 52% | 52.9% at placement | `place_rtl_timing_vc8` |
| synthesized cells | about 31,000 planned, 62,000 ceiling | 27,502 at eight VCs | `place_rtl_timing_vc8` |
| scan chains | eight | eight, 976 to 977 flops | `place_rtl_timing_vc8` |
| mutants caught | 26 of 30 (85%) | 24 of 30 before the `qos` check was added | `signoff run --only mutants`, commit 31e7260 |
| routed timing, first pass | setup and hold met | clk_core -7.37 ns, hold -1.12 ns (extracted, func, slow) | `signoff_pass1`, RTL of 134f545 |

Closed: the specification, interface and design review documents, the Murphi
models (`make model`), the Python reference model, every RTL unit at full size,
the PHY views, the SDCs of the three modes, the flow from synthesis through
placement, clock trees, global and detailed routing, fill, seal ring and GDS,
`signoff --early` on the placed database, and the project's own checks
(scripts/checks.mk: scan shift, four-state reset, utilization, keep-outs, IR at
the PHY, floorplan, interface timing), each seen to fail once on a bad input
(runs/own_checks.rst). Eleven of twelve bench runs pass.

Open, each listed in signoff/pending with its figure:
- The bench's `qos` run finds that a VC is not offered while its previous
  packet is still being read, so a busy high-priority VC alternates with a
  low-priority one beyond its reservation. Until it passes, mutants cannot be
  judged (24 of 30 caught before that check).
- `VC_COUNT` stays at eight (27,502 cells). Ten VCs come nearest the planned
  31,000 (31,354 cells at commit df5d167's RTL), but there the `resets_min` run
  loses more upstream packets at link restarts than `LOST_FRAMES` counts, and
  placement missed clk_core by 0.63 ns in a two-thread trial.
- Placement overflows at the Metal4 estimate and utilization is 52.9%, against
  52%. The core height is set at RTL freeze.
- The first pass to GDS ran on the RTL of commit 134f545 (runs/pass1_vc8.rst),
  and one whole sign-off run on it (runs/signoff_pass1.rst) found a VDD to
  VDDA short where the core ring crosses the PHY's supply connection, setup
  and hold misses, clock skew at the host ports, and a netlist that six checks
  could not read (fixed since). Its DRC result is not recorded. The current RTL
  has not been through the tree and routing.
- Coverage read 99.46% of lines and 98.64% of branches (bar 90%) on the bench
  and RTL of commit 3920224, before the `qos` check was added. The check needs
  every run passing, so it cannot run at the current commit.
- Not started: RTL freeze and the outline it sets, coverage in CI.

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
