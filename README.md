# SpFi chip

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link in IHP SG13G2. It holds nine virtual channels buffered in
SRAM each way, a QoS scheduler, a data link layer with retry, a lane layer
with 8b/10b coding and deskew, and an SPI register bank, around a black-box
SerDes PHY in the north-east corner. The chip is one flat level,
`spfi_chip`.

![Routed layout](doc/images/routed_fix.png)

Release 1.3's routed layout (`make -C eco/fix image`): Metal5 and the top
metals, the SRAM rows north and south of the logic, the host band along the
south pads, and the PHY's outline with its keep-out in the north-east corner.
At this scale it looks as release 1.0's (doc/images/routed_pass8.png), since
the ECOs' cells and wires lie within about 200 um of the cells they change.

## State

Release 1.3 is the design handed over. As a functional ECO on release 1.2's
routed database (runs/eco_fix.rst) it repairs three faults: the host-in skid
count after a reset, a link restart handshake that could hang when the two
ends' restarts crossed, and the scan enable, whose change between shift and
capture no mode timed (design review items G1 to G5). Releases 1.0 to 1.2 stay
as they were, and make rebuilds them to the bit (run `rebuild_fix`). The chip
is **not signed off**: only a SIGNOFF PASS signs it off, and every release
ends SIGNOFF OPEN on release 1.0's items. The figures below are release
1.3's, from runs on the ECO of commit ab13005 and the configuration of the
release commit e1fc88f. `make signoff` has not yet run from a clean checkout of release
1.3.

## Targets and results

The figures come from release 1.3's whole sign-off `signoff_fix` and its own
checks `fix_checks` (runs/eco_fix.rst), unless the run column names another.

| target | specification's limit | release 1.3 | run |
| --- | --- | --- | --- |
| payload | 256 core cycles per 100 words | 243 | `signoff_fix` |
| ACK latency | 30 core cycles | 19, with an FCT word ahead of the ACK | `signoff_fix` |
| bench runs | all pass, 40 s together | 12 of 12 | `signoff_fix` |
| skid after `rst_n` and a host-in reset | `hin_ready` low until 32 idle cycles, skid discarded | 15 of 15 trials; release 1.2 fails 4 | `signoff_fix`, runs/eco_fix.rst |
| link restarts that cross | both ends back in run | 16 of 16 trials; release 1.2 hangs | `signoff_fix`, runs/eco_fix.rst |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff_fix` |
| coverage | 90% of lines and branches | 99.35%, 98.68% | `signoff_fix` |
| FCT take | not limited; the FCT bounds rest on it | within 12 core cycles, proved; 11 refuted | `make -C eco/fix formal` |
| FCT of each VC resent | every 1024 core cycles | at most 537 apart, proved | `make -C eco/fix formal` |
| synthesized cells | about 31,000, 62,000 ceiling | 30,982 | `signoff_fix` |
| die area | 9,295,520 um2 | 9,295,520 um2 | `signoff_fix` |
| timing, every mode and corner | met | setup 0.107 ns, hold 0.014 ns | `signoff_fix` |
| `scan_en` in the capture mode | met, tester change 2 to 10 ns | hold 0.926 ns, setup 4.876 ns at the slow corner | `scan_enable_fix` |
| clock port skew | 0.5 ns, 1.2 ns in test modes | met | `signoff_fix` |
| slew, capacitance, fanout | the kit's and the specification's | met | `signoff_fix` |
| utilization | 52% | 51.76% | `fix_checks` |
| scan chains | eight | six of 1022 flops and two of 1023, shift simulated | `fix_checks` |
| power at the workload (own) | no limit | 110.7 mW and 25 mW for the PHY | `fix_checks` |
| static IR drop (own) | 3% per rail, 1.5% at the PHY | 1.14%, 0.85%; PHY 0.39%, 0.36% | `fix_checks` |
| interface timing | met at slow and fast | 231 paths met | `fix_views` |
| DRC | clean | AFil.g2 in 5 windows over the PHY | `signoff_fix` |
| LVS | clean | 27 of 27 | `signoff_fix` |
| antenna, strict deck (own) | ratio under 200 | no marker | `strict_fix` |
| final netlist simulation (own) | every run passes | 49 of 49 | `fix_checks` |
| pad list | the pad budget | 86 pads, south row in order | `fix_views` |
| functional ECO | cells added and nets rerouted as the change needs, none moved or resized | 17 added, of which sign-off counts 16; 0 removed, resized or moved; 39 nets rerouted; frozen 11 of 11 | `signoff_fix` |

## Closed

The RTL is frozen at commit 865418c. The flow runs to GDS and the 21 views,
and `make signoff` rebuilt release 1.0 to the bit from a clean clone (run
`release_7689899`), and release 1.0 with release 1.1's ECO (run
`release_343303f`). Release 1.1's metal-only ECO clears the four nets that the
strict antenna deck marked on release 1.0 (runs/eco_antenna.rst). Release 1.2
closes design review item F6: the FCT take is bounded by design and proved
within 12 core cycles, and the FCT bounds are proved at that take (due 33,
resend 537, change 549 cycles). Release 1.3 closes design review items G1 to
G4. `hin_ready` now waits for 32 idle cycles at the pins after the edge that
releases `hin_port` from reset, so no skid halfword is taken. An end that
answers with its own request open sends that request in every other word, so
restarts that cross no longer hang the link, which the message model, now
checked without resets as a way back to run, shows for either order. The
capture mode times `scan_en` as a tester input, and two delay cells meet its
hold. Its own level `spfi_chip_eco_fix` judges the patched RTL, bench and
constraints and holds the layout to release 1.2 in a [frozen] table.

## Open

- DRC: Activ under 25% over the PHY, which only its layout can fill
  (integration notes, Activ density).
- Tool faults stop routing, power, ir and the final gatesim on every level,
  and own checks stand in (runs/tool_retry.rst). They were tried again with
  signoff 1.6d on release 1.3 (runs/eco_fix.rst) and gave the same findings.
- Two mutants survive that no pin shows.
- The bench's take check does not judge a frame word that passes over an
  offered FCT (design review item E1), so a flag set only by ACK and NACK
  loads passes the bench. The take bound at W = 12 fails on it in a bounded
  run on a scratch copy, which no make target repeats.
- The message model has one word on the link each way, so the bounce of
  design review item G5 behind frame words on a longer link rests on word
  order, not on the model.
- Releases 1.0 to 1.2 keep their constraints, in which no mode times
  `scan_en`, and their layouts miss its hold at three flops by up to 0.16 ns
  at the slow corner (run `scan_enable_start`).
- The IR figures are somewhat pessimistic, and the PHY's 25 mW is our estimate.
- Hold slack is thin (0.014 ns in the test modes at the slow corner).
- The views' Liberty models repeat as sets of arcs, not as files: one pin's
  two arcs can come in another order (runs/make_signoff_343303f.rst).
- The interface timing reports are timed with the kit's libs.ref copy of the
  standard-cell Liberty, which differs from the platform copy that the flow
  and sign-off read (runs/eco_fct.rst, Not checked).
- `make signoff` has not run from a clean checkout of release 1.3.

runs/release_1_0.rst gives each item's reason.

## Releases

| release | commit | what it is | sign-off verdict | record |
| --- | --- | --- | --- | --- |
| 1.0 | 7689899 | eighth pass on the frozen RTL | SIGNOFF OPEN (also `rebuild_fct`) | runs/make_signoff_7689899.rst |
| 1.1 | 343303f | antenna ECO on release 1.0 | SIGNOFF OPEN on both levels (`signoff_eco`, `release_343303f`, `rebuild_fct`) | runs/eco_antenna.rst, runs/make_signoff_343303f.rst |
| 1.2 | 47b8e39 (ECO of 19d4d5b) | FCT take ECO on release 1.1 | SIGNOFF OPEN on release 1.0's rows (`signoff_fct`, `release_47b8e39`) | runs/eco_fct.rst, runs/make_signoff_47b8e39.rst |
| 1.3 | e1fc88f (ECO of ab13005) | skid count, restart request and scan enable ECO on release 1.2 | SIGNOFF OPEN on release 1.0's rows (`signoff_fix`) | runs/eco_fix.rst |

## CI

CI (`make test`) runs the reference model's tests, release 1.3's lock, design,
bench, coverage and mutants on its patched copy, release 1.0's flow to
placement with early sign-off and the floorplan check, the lock and design of
releases 1.0 to 1.2, and early sign-off of release 1.1 on the placed database
and of release 1.3 on its synthesized netlist. The bench, coverage and mutants
of releases 1.0 to 1.2, the flow past placement, the ECOs, the whole
sign-offs, the proofs of releases 1.2 and 1.3 and the own checks run only in
`make signoff`, and release 1.0's proofs (`make formal`) in neither. A
rehearsal on a clean clone of e1fc88f with an empty HOME passed its 13 steps
in 13 minutes.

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
| `make -C eco/fix sources` | release 1.3's patched copy of rtl/, tb/, formal/ and constraints/ and its design file, into build/fix |
| `make -C eco/fix formal` | release 1.2's take proof and FCT bounds on release 1.3's copy |
| `make fix` | release 1.3's ECO on release 1.2's database, its GDS and the patched copy's synthesis, into build/fix |
| `make fix-views` | release 1.3's hand-off views, into build/fix/views |
| `make -C eco/fix start-timing` | the timing of `scan_en` in release 1.3's capture mode on release 1.2's database |
| `make signoff` | from a clean build, releases 1.0 to 1.3 with their views, whole sign-off, strict antenna checks and own checks |
| `make own-checks` | the own checks on build/flow and build/signoff |
| `signoff run signoff/spfi_chip.toml` | the whole sign-off of release 1.0 |
| `signoff run signoff/spfi_chip_eco.toml -D result=build/eco` | the whole sign-off of release 1.1 |
| `signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct` | the whole sign-off of release 1.2, after `make -C eco/fct sources` |
| `signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix` | the whole sign-off of release 1.3, after `make -C eco/fix sources` |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench, its models and its test plan |
| views/ | the PHY's views and behavioural model |
| constraints/ | one SDC per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| eco/ | the release 1.1 ECO scripts and their make targets, in eco/fct release 1.2's patches and ECO, and in eco/fix release 1.3's |
| model/ | Murphi models and the Python reference model |
| formal/ | SymbiYosys proofs of the FCT scheduler's timing |
| tests/ | reference-model tests and generated cases |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, flow and integration notes |
| runs/ | the table of runs and a record of each |
