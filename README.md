# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds nine virtual channels buffered in
SRAM each way, a QoS scheduler, a data link layer with retry, a lane layer
with 8b/10b coding and deskew, and an SPI register bank, around a black-box
SerDes PHY in the north-east corner. The chip is one flat level,
`spfi_chip`.

![Routed layout](doc/images/routed_fct.png)

Release 1.2's routed layout (`make -C eco/fct image`): Metal5 and the top
metals, the SRAM rows north and south of the logic, the host band along the
south pads, and the PHY's outline with its keep-out in the north-east corner.
At this scale it looks as release 1.0's (doc/images/routed_pass8.png), since
the ECO's cells and wires lie within about 100 um beside `dll_tx`.

## State

Release 1.2 is the design handed over. It adds the `fct_owed` flag to
`dll_tx`'s output register, which bounds the wait of an offered FCT, as a
functional ECO on release 1.1's routed database (runs/eco_fct.rst). Releases
1.0 and 1.1 stay as they were, and make rebuilds both to the bit (run
`rebuild_fct`). The chip is **not signed off**: only a SIGNOFF PASS signs it
off, and every release ends SIGNOFF OPEN on release 1.0's items. The figures
below are release 1.2's, from runs on the ECO and configuration of commit
19d4d5b. `make signoff` from a clean checkout of the release commit 47b8e39
rebuilt all three releases to the bit in 2 hours 57 minutes, gave every
sign-off verdict and figure below, and passed every own check and the strict
antenna check on releases 1.1 and 1.2 (run `release_47b8e39`,
runs/make_signoff_47b8e39.rst).

## Targets and results

The figures come from release 1.2's whole sign-off `signoff_fct` and its own
checks `fct_checks` (runs/eco_fct.rst), unless the run column names another.

| target | specification's limit | release 1.2 | run |
| --- | --- | --- | --- |
| payload | 256 core cycles per 100 words | 243 | `signoff_fct` |
| ACK latency | 30 core cycles | 19, with an FCT word ahead of the ACK (release 1.1: 17) | `signoff_fct` |
| bench runs | all pass, 40 s together | 12 of 12 | `signoff_fct` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff_fct` |
| coverage | 90% of lines and branches | 99.35%, 98.68% | `signoff_fct` |
| FCT take | not limited; the FCT bounds rest on it | within 12 core cycles, proved; 11 refuted | `make -C eco/fct formal` |
| FCT of each VC resent | every 1024 core cycles | at most 537 apart, proved | `make -C eco/fct formal` |
| synthesized cells | about 31,000, 62,000 ceiling | 30,988 | `signoff_fct` |
| die area | 9,295,520 um2 | 9,295,520 um2 | `signoff_fct` |
| timing, every mode and corner | met | setup 0.107 ns, hold 0.014 ns | `signoff_fct` |
| clock port skew | 0.5 ns, 1.2 ns in test modes | met | `signoff_fct` |
| slew, capacitance, fanout | the kit's and the specification's | met | `signoff_fct` |
| utilization | 52% | 51.75% | `fct_checks` |
| scan chains | eight | seven of 1022 flops and one of 1023, shift simulated | `fct_checks` |
| power at the workload (own) | no limit | 110.7 mW and 25 mW for the PHY | `fct_checks` |
| static IR drop (own) | 3% per rail, 1.5% at the PHY | 1.14%, 0.85%; PHY 0.39%, 0.36% | `fct_checks` |
| interface timing | met at slow and fast | 231 paths met | `fct_views` |
| DRC | clean | AFil.g2 in 5 windows over the PHY | `signoff_fct` |
| LVS | clean | 27 of 27 | `signoff_fct` |
| antenna, strict deck (own) | ratio under 200 | no marker | `strict_fct` |
| final netlist simulation (own) | every run passes | 49 of 49 | `fct_checks` |
| pad list | the pad budget | 86 pads, south row in order | `fct_views` |
| functional ECO | cells added and nets rerouted as the change needs, none moved or resized | 16 added, 0 removed, resized or moved; 46 nets rerouted; frozen 11 of 11 | `signoff_fct` |

## Closed

The RTL is frozen at commit 865418c. The flow runs to GDS and the 21 views,
and `make signoff` rebuilt release 1.0 to the bit from a clean clone (run
`release_7689899`), and release 1.0 with release 1.1's ECO (run
`release_343303f`). Release 1.1's metal-only ECO clears the four nets that the
strict antenna deck marked on release 1.0 (runs/eco_antenna.rst). Release 1.2
closes design review item F6: the FCT take is bounded by design and proved
within 12 core cycles, and the FCT bounds are proved at that take (due 33,
resend 537, change 549 cycles). Its ECO adds 16 cells in place of fillers and
reroutes 46 nets, and its own level `spfi_chip_eco_fct` judges the patched RTL
and bench and holds the layout to release 1.1 in a [frozen] table.

## Open

- DRC: Activ under 25% over the PHY, which only its layout can fill
  (integration notes, Activ density).
- Tool faults stop routing, power, ir and the final gatesim on every level,
  and own checks stand in (runs/tool_retry.rst).
- Two mutants survive that no pin shows.
- The bench's take check does not judge a frame word that passes over an
  offered FCT (design review item E1), so a flag set only by ACK and NACK
  loads passes the bench. The take bound at W = 12 fails on it in a bounded
  run on a scratch copy, which no make target repeats.
- The IR figures are somewhat pessimistic, and the PHY's 25 mW is our estimate.
- Hold slack is thin (0.014 ns in the test modes at the slow corner).
- The views' Liberty models repeat as sets of arcs, not as files: one pin's
  two arcs can come in another order (runs/make_signoff_343303f.rst).
- The interface timing reports are timed with the kit's libs.ref copy of the
  standard-cell Liberty, which differs from the platform copy that the flow
  and sign-off read (runs/eco_fct.rst, Not checked).

runs/release_1_0.rst gives each item's reason.

## Releases

| release | commit | what it is | sign-off verdict | record |
| --- | --- | --- | --- | --- |
| 1.0 | 7689899 | eighth pass on the frozen RTL | SIGNOFF OPEN (also `rebuild_fct`) | runs/make_signoff_7689899.rst |
| 1.1 | 343303f | antenna ECO on release 1.0 | SIGNOFF OPEN on both levels (`signoff_eco`, `release_343303f`, `rebuild_fct`) | runs/eco_antenna.rst, runs/make_signoff_343303f.rst |
| 1.2 | 47b8e39 (ECO of 19d4d5b) | FCT take ECO on release 1.1 | SIGNOFF OPEN on release 1.0's rows (`signoff_fct`, `release_47b8e39`) | runs/eco_fct.rst, runs/make_signoff_47b8e39.rst |

## CI

CI (`make test`) runs the reference model's tests, release 1.2's lock, design,
bench, coverage and mutants on its patched copy, release 1.0's flow to
placement with early sign-off and the floorplan check, the lock and design of
releases 1.0 and 1.1, and early sign-off of release 1.1 on the placed database
and of release 1.2 on its synthesized netlist. The bench, coverage and mutants
of releases 1.0 and 1.1, the flow past placement, the ECOs, the whole
sign-offs, release 1.2's proofs and the own checks run only in `make signoff`,
and release 1.0's proofs (`make formal`) in neither. A rehearsal on a clean
clone with an empty HOME took 14 minutes.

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
| `make -C eco/fct sources` | release 1.2's patched copy of rtl/, tb/ and formal/ and its design file, into build/fct |
| `make -C eco/fct formal` | release 1.2's take proof and FCT bounds at W = 12, with their refutations, about a minute |
| `make fct` | release 1.2's ECO on release 1.1's database, its GDS and the patched copy's synthesis, into build/fct |
| `make fct-views` | release 1.2's hand-off views, into build/fct/views |
| `make signoff` | from a clean build, releases 1.0, 1.1 and 1.2 with their views, whole sign-off, strict antenna checks and own checks |
| `make own-checks` | the own checks on build/flow and build/signoff |
| `signoff run signoff/spfi_chip.toml` | the whole sign-off of release 1.0 |
| `signoff run signoff/spfi_chip_eco.toml -D result=build/eco` | the whole sign-off of release 1.1 |
| `signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct` | the whole sign-off of release 1.2, after `make -C eco/fct sources` |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench, its models and its test plan |
| views/ | the PHY's views and behavioural model |
| constraints/ | one SDC per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| eco/ | the release 1.1 ECO scripts and their make targets, and in eco/fct release 1.2's patches and ECO |
| model/ | Murphi models and the Python reference model |
| formal/ | SymbiYosys proofs of the FCT scheduler's timing |
| tests/ | reference-model tests and generated cases |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, flow and integration notes |
| runs/ | the table of runs and a record of each |
