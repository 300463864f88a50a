# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds nine virtual channels buffered in
SRAM each way, a QoS scheduler, a data link layer with retry, a lane layer
with 8b/10b coding and deskew, and an SPI register bank, around a black-box
SerDes PHY in the north-east corner. The chip is one flat level,
`spfi_chip`.

![Routed layout](doc/images/routed_pass8.png)

The routed layout: Metal5 and the top metals, the SRAM rows north and south of
the logic, the host band along the south pads, and the PHY's outline with its
keep-out in the north-east corner. Release 1.1's picture, drawn the same way
(`make -C eco image`), is this one to the byte, because its changes are a few
micrometres of Metal2 to Metal5.

## State

Release 1.1, a metal-only antenna ECO on release 1.0's routed database, is the
design handed over, at commit 343303f. `make signoff` from a clean checkout of
that commit rebuilt release 1.0 and the ECO to the bit and matched every
figure below (run `release_343303f`, runs/make_signoff_343303f.rst). Release
1.0 stays as it was, and make rebuilds it. The chip is **not signed off**:
only a SIGNOFF PASS signs it off, and both releases end SIGNOFF OPEN on the
same items. Release 1.0's state in full is in runs/release_1_0.rst, and the
ECO in runs/eco_antenna.rst.

## Targets and results

The figures are release 1.1's, from its whole sign-off `signoff_eco` and its
own checks `eco_checks` (runs/eco_antenna.rst), unless the run column names
another. Each equals release 1.0's (runs/release_1_0.rst) but for the strict
antenna deck.

| target | specification's limit | release 1.1 | run |
| --- | --- | --- | --- |
| payload | 256 core cycles per 100 words | 243 | `signoff_eco` |
| ACK latency | 30 core cycles | 17 | `signoff_eco` |
| bench runs | all pass, 40 s together | 12 of 12 | `signoff_eco` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff_eco` |
| coverage | 90% of lines and branches | 99.34%, 98.67% | `signoff_eco` |
| FCT of each VC resent | every 1024 core cycles | at most 577 apart if a take is within 32 cycles (not proved) | `make formal` |
| synthesized cells | about 31,000, 62,000 ceiling | 30,932 | `signoff_eco` |
| die area | 9,295,520 um2 | 9,295,520 um2 | `signoff_eco` |
| global-route overflow | none | none (release 1.0's routes) | `est6`, `pass8` |
| timing, every mode and corner | met | setup 0.107 ns, hold 0.014 ns | `signoff_eco` |
| clock port skew | 0.5 ns, 1.2 ns in test modes | met | `signoff_eco` |
| slew, capacitance, fanout | the kit's and the specification's | met | `signoff_eco` |
| utilization | 52% | 51.75% | `eco_checks` |
| scan chains | eight | eight of 1022 flops, shift simulated | `eco_checks` |
| power at the workload (own) | no limit | 110.7 mW and 25 mW for the PHY | `eco_checks` |
| static IR drop (own) | 3% per rail, 1.5% at the PHY | 1.14%, 0.85%; PHY 0.39%, 0.36% | `eco_checks` |
| interface timing | met at slow and fast | 231 paths met | `eco_checks` |
| DRC | clean | AFil.g2 in 5 windows over the PHY | `signoff_eco` |
| LVS | clean | 27 of 27 | `signoff_eco` |
| antenna, strict deck (own) | ratio under 200 | no marker (release 1.0: 4 nets) | `strict_eco` |
| final netlist simulation (own) | every run passes | 49 of 49 | `eco_checks` |
| pad list | the pad budget | 86 pads, south row in order | `eco_views` |
| metal-only ECO | no cell added, removed, resized or moved | 0, 0, 0, 0; 4 nets rerouted; frozen 15 of 15 | `signoff_eco` |

## Closed

The RTL is frozen at commit 865418c. The flow runs to GDS and the 21 views,
and `make signoff` rebuilt release 1.0 to the bit from a clean clone (run
`release_7689899`), and release 1.0 with release 1.1's ECO (run
`release_343303f`). Release 1.1's ECO clears the four nets that the strict
antenna deck marked on release 1.0, by metal alone: its own sign-off level
`spfi_chip_eco` holds it to release 1.0 in a [frozen] table, every check that
sign-off judges in full passes on it, and so does every own check. Paths
through the 50 nets whose capacitance it changed moved by at most 7 ps
(runs/eco_antenna.rst, Timing).

## Open

- DRC: Activ under 25% over the PHY, which only its layout can fill
  (integration notes, Activ density).
- Tool faults stop routing, power, ir and the final gatesim on both levels,
  and own checks stand in (runs/tool_retry.rst).
- Design review item F6: the FCT bounds rest on a take within 32 cycles that
  is not proved.
- Two mutants survive that no pin shows.
- The IR figures are somewhat pessimistic, and the PHY's 25 mW is our estimate.
- Hold slack is thin (0.014 ns in the test modes at the slow corner).
- The views' Liberty models repeat as sets of arcs, not as files: one pin's
  two arcs can come in another order (runs/make_signoff_343303f.rst).

runs/release_1_0.rst gives each item's reason.

## Releases

| release | commit | what it is | sign-off verdict | record |
| --- | --- | --- | --- | --- |
| 1.0 | 7689899 | eighth pass on the frozen RTL | SIGNOFF OPEN | runs/make_signoff_7689899.rst |
| 1.1 | 343303f | antenna ECO on release 1.0 | SIGNOFF OPEN on both levels (`signoff_eco`, `release_343303f`) | runs/eco_antenna.rst, runs/make_signoff_343303f.rst |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools it runs beside: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, KLayout, rumur (for `make model`), SymbiYosys with Yices (for `make
formal`), Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the
flow scripts' platform in `$FLOW_HOME`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the tests as CI runs them |
| `make model` | the Murphi models |
| `make formal` | the FCT scheduler's proofs, about eight minutes |
| `make -C formal take`, `take_lane`, `take_lane_pdr` | FCT take latency proofs, which fail while undecided |
| `make cases` | regenerates tests/cases from the reference model |
| `make -C flow STAGE` | one flow stage (synth to gds) into build/flow |
| `make -C flow check` | the floorplan and scan check on the placed database |
| `make views` | release 1.0's 21 hand-off views into build/views |
| `make eco` | the antenna ECO on release 1.0's database, into build/eco |
| `make eco-views` | release 1.1's hand-off views, into build/eco/views |
| `make antenna-strict` | the kit's antenna deck made stricter as sign-off's notes give it, on `CHECK_GDS`, failing on any marked net |
| `make signoff` | from a clean build, release 1.0's flow, views, sign-off and own checks, then release 1.1's ECO, views, sign-off, strict antenna check and own checks |
| `make own-checks` | the own checks on build/flow and build/signoff |
| `signoff run signoff/spfi_chip.toml` | the whole sign-off of release 1.0 |
| `signoff run signoff/spfi_chip_eco.toml -D result=build/eco` | the whole sign-off of release 1.1 |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench, its models and its test plan |
| views/ | the PHY's views and behavioural model |
| constraints/ | one SDC per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| eco/ | the release 1.1 ECO scripts and their make targets |
| model/ | Murphi models and the Python reference model |
| formal/ | SymbiYosys proofs of the FCT scheduler's timing |
| tests/ | reference-model tests and generated cases |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, flow and integration notes |
| runs/ | the table of runs and a record of each |
