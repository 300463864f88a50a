Runs
====

One row for each run that decided something. Timing is clk_core's setup at the
slow corner (slow_1p08V_125C) with the project's func.sdc, ideal clocks and
placement parasitics, unless the row names a later stage. Overflow is the
global-route estimate of the place stage (five rip-up rounds before run
``est12``, fifty since). Runs at two
threads are trials on CPUs 6 and 7, and their placements differ from the
six-thread runs of the same inputs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - trial_place_vc8
     - 79c476a
     - placement
     - -1.16 (clk_core)
     - -41.77
     - not judged before the tree
     - 18,165
     - not run
     - 777,401
   * - fence_vc8
     - 969c4be, RTL of 79c476a
     - placement
     - -2.87
     - -29.92
     - not judged before the tree
     - 10,959
     - not run
     - 786,909
   * - channel_metal2_vc8 (two threads, dropped)
     - 969c4be and a Metal2 region adjustment, RTL of 79c476a
     - placement
     - -2.66
     - -40.71
     - not judged before the tree
     - 12,378
     - not run
     - 787,822
   * - fifo_central_vc8 (two threads, dropped)
     - 969c4be and a hin FIFO region, RTL of 79c476a
     - placement
     - -1.87 (hin_clk -2.79)
     - -209.28
     - not judged before the tree
     - 8,269
     - not run
     - 781,934
   * - fence_claim_vc8 (two threads)
     - 923b9a8, RTL of 79c476a
     - placement
     - -0.13
     - -0.98
     - not judged before the tree
     - 39
     - not run
     - 787,822
   * - place_vc12 (two threads)
     - 923b9a8, RTL of 134f545
     - placement
     - -1.13 (qos_scheduler grant)
     - -10.87
     - not judged before the tree
     - 0
     - not run
     - 903,479
   * - pass1_vc8
     - 923b9a8 to 91209c0, RTL of 134f545
     - detailed route (global route in trial mode)
     - -2.40 (global-route estimate); -0.60 at placement
     - -111.13
     - -1.13 (scan shift, hin FIFO)
     - 386 at placement, 0 at global route
     - 0 router markers, 2 antenna nets; deck not run
     - 900,173
   * - place_rtl_timing_vc8
     - aa69c21
     - placement
     - -0.02 (clk_core); ready bound +0.15
     - -0.02
     - not judged before the tree
     - 1,505
     - not run
     - 804,630
   * - place_qos_vc10 (two threads)
     - flow of f08d19e, RTL of ca25b78 (df5d167 here), VC_COUNT 10
     - placement
     - -0.63 (hin FIFO read data to tx_buffer)
     - -1.05
     - not judged before the tree
     - 0
     - not run
     - 31,354 cells (synthesis)
   * - place_qos_vc11 (two threads)
     - flow of f08d19e, RTL of ca25b78 (df5d167 here), VC_COUNT 11
     - placement
     - -0.30 (hout reset synchronizer to RX SRAM 0 address)
     - -1.17
     - not judged before the tree
     - 7
     - not run
     - 32,800 cells (synthesis)
   * - place_rtl_timing_vc8, again
     - 71240aa
     - placement
     - +0.13 (clk_core); ready bound +0.15
     - 0
     - not judged before the tree
     - 1,010
     - not run
     - 804,024
   * - signoff_pass1 (whole sign-off on pass1_vc8)
     - flow of 642fcc4, final stage of 71240aa, RTL of 134f545
     - GDS, extracted
     - -7.37 (clk_core, func, slow)
     - not recorded
     - -1.12 (func, slow)
     - none at global route
     - not recorded; LVS: one VDD to VDDA short
     - 900,173
   * - place_header_prefetch_vc8 (CI rehearsal, three threads)
     - 9384f8a
     - placement
     - +0.12 (clk_core, dll_tx engine index); ready bound +0.15
     - 0
     - not judged before the tree
     - 1,377
     - not run
     - 818,452
   * - outline_vc9 (g9, four threads)
     - 750c694 and the second pass's flow changes, VC_COUNT 9
     - global route
     - -0.09 (clk_core, global-route estimates)
     - -0.23
     - -0.38
     - 0
     - not run
     - 1,003,126
   * - outline_vc9 (o1, placement on 4360 x 2128 um, 374 rows)
     - 750c694, routed_cell_area 1,003,126
     - placement
     - +0.48 (clk_core); ready bound +0.15
     - 0
     - not judged before the tree
     - 707
     - not run
     - 859,668
   * - outline_vc9 (CI rehearsal, 375 rows, four threads)
     - a1bbf6c
     - placement
     - +0.04 (clk_core, qos account); ready bound +0.15
     - 0
     - not judged before the tree
     - 12
     - not run
     - 860,691
   * - pass2_vc8
     - flow of 13d252f, ECO of 7194ded, RTL of fdc002f
     - GDS after the ECO stage, extracted
     - -0.05 at global route; -2.02 final; -1.20 after the ECO (sign-off, func, slow)
     - -42.60 final; -5.22 after the ECO (12 endpoints)
     - -0.16 (func, fast, after the ECO)
     - 1,373 at placement, 0 at global route
     - 0 router markers, 0 antenna nets after the ECO
     - 963,829
   * - signoff_pass2 (whole sign-off on pass2_vc8)
     - configuration of 52e5108
     - GDS, extracted
     - -1.20 (clk_core, func, slow)
     - 12 endpoints, -5.22
     - -0.16 (func, fast); -2.83 in the test modes
     - none at global route
     - 49 density items, main deck clean, one extra part unfinished after 85 min; LVS clean
     - 963,829
   * - pass2_vc8, second ECO (timing group only)
     - ECO of f2b0ca9 on the final database of pass2_vc8
     - ECO database and GDS, timing group of sign-off only
     - -0.61 (func, slow)
     - 7 endpoints, -2.27
     - -0.15 (func, slow)
     - none at global route
     - not run
     - 964,237
   * - pass3_vc9 (six threads)
     - RTL of 865418c, flow of 85dffce, VC_COUNT 9, 4360 x 2132 um
     - ECO and GDS, extracted
     - -2.60 (clk_core, func, slow, sign-off's extraction); flow's estimate +0.18
     - sign-off: 34 endpoints miss
     - -0.084 (func, fast); -1.04 in shift mode
     - none at global route
     - router 0 markers; drc not run
     - 1,000,348
   * - CI rehearsal (six threads)
     - 384eb02
     - placement
     - +0.04 (clk_core, qos account); ready bound +0.15
     - 0
     - not judged before the tree
     - 13
     - not run
     - 860,857
   * - eco_pass3 (three threads, two ECO rounds on sign-off's extraction)
     - ECO of e1c3274 on the final database of pass3_vc9
     - ECO database, routed; no GDS
     - -0.63 (clk_core, func, slow, sign-off); -0.38 after round 1
     - 21 endpoints, -6.09
     - met in func, shift and capture at all three corners
     - none at global route
     - router 0 markers, 0 opens; drc not run
     - not measured
   * - signoff_pass3 (make signoff from a clean clone, six threads)
     - 3b686b9, same flow results as pass3_vc9
     - whole sign-off and own checks
     - -2.60 (clk_core, func, slow, sign-off)
     - sign-off: 34 endpoints miss
     - -0.084 (func, fast); -1.04 in shift mode
     - none at global route
     - density rules only (main deck, wells and extra rules clean)
     - 1,000,348
   * - clocks_pass4 (four threads)
     - flow of a0d679b on the RTL of 865418c
     - ECO and GDS; six sign-off checks
     - -0.41 (clk_core, func, slow, sign-off)
     - not recorded
     - -0.59 in shift mode (hin pad registers)
     - none at global route
     - not run
     - not measured
   * - logic_pass3 (six threads on one CPU)
     - synthesis of bafdcd6
     - global route
     - -0.06 (clk_core at global route, estimate)
     - not recorded
     - not judged
     - 461 at placement, none at global route
     - not run
     - 2,658,956 with macros
   * - pass4 (four threads to the final stage, eight for ECO and GDS; whole sign-off ``-j 14``)
     - flow of eb45bae on the RTL of 865418c
     - whole sign-off run and own checks
     - met in func (sign-off); -0.52 at ``hout_clk`` in shift and capture
     - not recorded
     - -0.027 (fast, head_q[1] SCD)
     - none at global route
     - 180 markers (M5.b 5, TV1.a 43, TV1.b 127, AFil.g2 5)
     - 997,318
   * - pass5 (four threads to the final stage, twelve for ECO and GDS; whole sign-off ``-j 12``)
     - flow of f3f1769 on the RTL of 865418c, sign-off from 16f873c
     - whole sign-off run (two extra DRC runs unfinished when recorded) and own checks
     - met in every mode and corner (sign-off)
     - not recorded
     - met in every mode and corner (sign-off)
     - none at global route
     - AFil.g2 5 windows, TV2.b 6, Pad.fR (recommended) 1,121
     - 2,655,027 with macros (final stage)
   * - pass6 (twelve threads throughout; whole sign-off ``-j 12``)
     - flow and sign-off of b4612f9 on the RTL of 865418c
     - whole sign-off run (one extra DRC run stopped unfinished) and own checks
     - met in every mode and corner (sign-off)
     - not recorded
     - met in every mode and corner (sign-off)
     - none at global route
     - AFil.g2 5 windows, Pad.fR (recommended) 1,121
     - 2,655,006 with macros (final stage)
   * - signoff_pass6 (whole sign-off ``-j 3``)
     - sign-off of 7b3fa4d on the sixth pass's databases
     - whole sign-off run, extra DRC rules left out
     - met in every mode and corner (sign-off, setup slack 0.101)
     - not recorded
     - met in every mode and corner (sign-off, 0.050)
     - none at global route
     - AFil.g2 5 windows (Pad.fR at the kit's pads noted, not counted)
     - 997,466 (sign-off's cell area)
   * - make_signoff_7b3fa4d (twelve threads, ``signoff run -j 12``)
     - ``make signoff`` from a clean checkout of 7b3fa4d
     - GDS, views, whole sign-off run and own checks
     - met in every mode and corner (sign-off, setup slack 0.101)
     - not recorded
     - met in every mode and corner (sign-off, 0.050)
     - none at global route
     - AFil.g2 5 windows, as in signoff_pass6
     - the sixth pass's, to the bit
   * - est12 (twelve threads, place stage alone)
     - flow of 85e6054, from the sixth pass's power grid
     - placement
     - 0.00
     - 0.00
     - not judged before the tree
     - 0 (62 with five rounds)
     - not run
     - the sixth pass's, to the bit
   * - est6 (six threads, as CI)
     - flow of 85e6054
     - placement
     - 0.00
     - 0.00
     - not judged before the tree
     - 0
     - not run
     - the same placement as est12
   * - tool_retry (``--only routing,power,ir,gatesim -j 3``)
     - sign-off of 43cf68e on the sixth pass's databases
     - tool rows only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - pass7 (twelve threads from the power grid; own checks on CPUs 8 to 13)
     - flow of 01dc310 on the RTL of 865418c, from est6's synthesis, floorplan and scan
     - GDS, views and own checks
     - met in every mode and corner (sign-off)
     - not recorded
     - met in every mode and corner (sign-off)
     - none at global route
     - AFil.g2 5 windows (sign-off)
     - 2,655,027 with macros (final stage)
   * - signoff_pass7 (whole sign-off ``-j 12``)
     - sign-off of a2e01e9 on the seventh pass's databases
     - whole sign-off run, extra DRC rules left out
     - met in every mode and corner (sign-off, setup slack 0.058)
     - not recorded
     - met in every mode and corner (sign-off, 0.028)
     - none at global route
     - AFil.g2 5 windows (Pad.fR at the kit's pads noted, not counted)
     - 997,563 (sign-off's cell area)
   * - tool_retry7 (``--only routing,power,ir,gatesim -j 3``)
     - sign-off of 461c3d9 on the seventh pass's databases
     - tool rows only, the same findings as tool_retry
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_461c3d9 (``make signoff``, twelve threads, clean clone)
     - 461c3d9, flow stage inputs of 01dc310
     - GDS, views, whole sign-off and own checks
     - met in every mode and corner (sign-off, setup slack 0.111)
     - not recorded
     - met in every mode and corner (sign-off, 0.034)
     - none at global route
     - AFil.g2 5 windows; electrical fails on one pin (325.1 fF, limit 300)
     - 997,550 (sign-off's cell area)
   * - eco_margin_trial (six threads, ECO round 2 on release_461c3d9's 7_eco_1)
     - eco.tcl of b5a3505
     - ECO round, ``--only electrical,slack``
     - met (setup slack 0.093)
     - not recorded
     - met (0.0045, fast corner)
     - not run
     - not run
     - not recorded
   * - pass8 (twelve threads from release_461c3d9's placement)
     - flow of b5a3505
     - GDS; ``--only electrical,slack,clocks``
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - not recorded
     - not run
     - not recorded
   * - pass8_partial (sign-off ``-j 12`` without drc, lvs and the RTL checks)
     - sign-off of b5a3505 on pass8's databases
     - 23 checks; goals fails for want of the bench's figures
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - not recorded
     - not run
     - 999,246 (sign-off's cell area)
   * - signoff_pass8 (whole sign-off ``--record -j 9``; own checks and views ``pass8``)
     - sign-off of 7dcfef0 on pass8's databases
     - every check; SIGNOFF OPEN on the rows of signoff/pending
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - none at global route (pass8's 5_1_grt)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - 999,246 (sign-off's cell area)
   * - release_7689899 (``make signoff``, twelve threads, clean clone; Release 1.0)
     - 7689899, flow stage inputs of b5a3505
     - GDS, views, whole sign-off and own checks; SIGNOFF OPEN on the rows of signoff/pending
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - none at global route
     - AFil.g2 5 windows over the PHY; LVS 27 of 27; record 16 of 16
     - 999,246 (sign-off's cell area)
   * - tool_retry8 (``--only routing,power,ir,gatesim -j 3``)
     - sign-off of 7dcfef0 on the eighth pass's databases
     - tool rows only, the same findings as tool_retry
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - strict_release10 (``make antenna-strict`` on release 1.0's GDS, 37 min)
     - 0b7bac8, the GDS of ``release_7689899``
     - own strict antenna check: fails with 32 markers on 8 gate polygons, four nets at 200.05 to 202.68 (runs/own_checks.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff_eco (antenna ECO ``eco_antenna`` on release 1.0's database, whole sign-off of ``spfi_chip_eco`` ``--record -j 11``; strict check ``strict_eco``, own checks ``eco_checks``; Release 1.1)
     - eco/ and configuration of d89a374, recorded in 0110436
     - ECO, GDS, every check; SIGNOFF OPEN on the rows of signoff/pending; frozen 15 of 15, cells added, removed, resized and moved 0, nets rerouted 4; strict antenna check passes
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - not run (routes of release 1.0)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - 999,246 (sign-off's cell area)
   * - release_0110436 (``make signoff``, clean clone of the release 1.1 candidate)
     - 0110436
     - release 1.0: GDS, views, whole sign-off and own checks, every database equal to ``release_7689899``'s, SIGNOFF OPEN, record 16 of 16; release 1.1: stopped at the strict check of release 1.0 by a fault of eco/Makefile, fixed in 85d859e (runs/make_signoff_0110436.rst)
     - met in every mode and corner (release 1.0, setup slack 0.107)
     - not recorded
     - met in every mode and corner (release 1.0, 0.014)
     - none at global route
     - AFil.g2 5 windows over the PHY; LVS 27 of 27 (release 1.0)
     - 999,246 (sign-off's cell area)
   * - tool_retry_eco (``--only routing,power,ir,gatesim -j 3`` on ``spfi_chip_eco``)
     - sign-off of 343303f on release 1.1's database
     - tool rows only, the same findings as tool_retry
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_343303f (``make signoff``, clean clone of the release 1.1 commit, 4 h 30 min)
     - 343303f
     - release 1.0 and release 1.1: GDS, views, whole sign-off of both levels, strict antenna checks and own checks; every database equal to ``release_7689899``'s and ``eco_antenna``'s; SIGNOFF OPEN on both levels, record 16 of 16, frozen 15 of 15 (runs/make_signoff_343303f.rst)
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - none at global route
     - AFil.g2 5 windows over the PHY; LVS 27 of 27 on both levels
     - 999,246 (sign-off's cell area)
   * - rebuild_fct (release 1.0's flow, views and antenna ECO from an empty result folder at twelve threads, then whole sign-off of ``spfi_chip`` and ``spfi_chip_eco``)
     - 343303f's flow and eco/, sign-off settings of 4f8312f to 19d4d5b
     - release 1.0 and release 1.1: every database equal to ``release_343303f``'s; SIGNOFF OPEN on both levels with the shared settings, record 16 of 16 (runs/eco_fct.rst)
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - none at global route
     - AFil.g2 5 windows over the PHY; LVS 27 of 27 on both levels
     - 999,246 (sign-off's cell area)
   * - signoff_fct (FCT take ECO ``eco_fct`` on release 1.1's database, whole sign-off of ``spfi_chip_eco_fct`` ``--record -j 11``; strict check ``strict_fct``, own checks ``fct_checks``, views ``fct_views``; Release 1.2)
     - 19d4d5b
     - ECO, GDS, every check; SIGNOFF OPEN on release 1.0's rows of signoff/pending; frozen 11 of 11, 16 cells added, none removed, resized or moved, 46 nets rerouted; strict antenna check passes (runs/eco_fct.rst)
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - not run (release 1.1's routes and the ECO's)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - 999,450 (sign-off's cell area)
   * - release_47b8e39 (``make signoff``, clean clone of the release 1.2 commit)
     - 47b8e39
     - releases 1.0, 1.1 and 1.2: GDS, views, whole sign-off of all three levels; every database equal to the workspace's; SIGNOFF OPEN on all three levels, record 16 of 16 each; every own check and the strict antenna checks of releases 1.1 and 1.2 pass; 2 h 57 min (runs/make_signoff_47b8e39.rst)
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014)
     - none at global route
     - AFil.g2 5 windows over the PHY; LVS 27 of 27 on all three levels
     - 999,450 (release 1.2, sign-off's cell area)
   * - rebuild_fix (releases 1.0 to 1.2 from an empty result folder on a new machine: release 1.0 at twelve threads, the ECOs at four)
     - 36eda5a's flow, eco/ and eco/fct
     - releases 1.0, 1.1 and 1.2: GDS and release 1.0's views; ``7_eco.odb`` of each equal to ``release_47b8e39``'s (runs/eco_fix.rst)
     - not signed off again
     - not recorded
     - not signed off again
     - none at global route
     - not run
     - not run
   * - scan_enable_start (eco/fix/scan_enable_timing.tcl on release 1.0's ``7_eco.odb`` with sign-off's extraction and release 1.3's capture constraints)
     - 4c3b561
     - timing of the 8561 endpoints from ``scan_en`` at three corners (runs/eco_fix.rst, Scan enable)
     - 6.148 (capture, slow, from ``scan_en``)
     - not recorded
     - -0.158 (capture, slow, 3 endpoints); 0.543 typical; 0.924 fast
     - not run
     - not run
     - not run
   * - signoff_fix_first (the first ECO on release 1.2's database, 13 cells, whole sign-off of ``spfi_chip_eco_fix``)
     - 4c3b561
     - ECO, GDS, every check; SIGNOFF FAIL on ``equiv`` (``request_turn``'s next state) and ``electrical`` (three pins at fanout 9) (runs/eco_fix.rst, ECO)
     - met in every mode and corner (sign-off)
     - not recorded
     - met in every mode and corner, capture mode with ``scan_en`` timed
     - not run (the ECO's routes)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - not recorded
   * - signoff_fix_second (the second ECO, 16 cells, whole sign-off)
     - ab13005's scripts before the load tap moved
     - ECO, GDS, every check; SIGNOFF FAIL on ``slack`` and on ``equiv``, ``size`` and ``gatesim``, which found no synthesized netlist in that result folder (runs/eco_fix.rst, ECO)
     - -0.245 (func, slow, ``lanes_aligned`` to ``queue_count[2]``)
     - 2 endpoints, -0.269
     - met in every mode and corner
     - not run (the ECO's routes)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - not recorded
   * - signoff_fix (release 1.3's ECO ``eco_fix`` on release 1.2's database, 17 cells, whole sign-off of ``spfi_chip_eco_fix`` ``--record -j 11``; strict check ``strict_fix``, own checks ``fix_checks``, views ``fix_views``, ``scan_en`` timing ``scan_enable_fix``)
     - e1fc88f (ECO of ab13005)
     - ECO, GDS, every check; SIGNOFF OPEN on release 1.0's rows of signoff/pending; frozen 11 of 11, 16 cells added as sign-off counts them, none removed, resized or moved, 39 nets rerouted; equiv 6 of 6; strict antenna check and every own check pass (runs/eco_fix.rst)
     - met in every mode and corner (sign-off, setup slack 0.107)
     - not recorded
     - met in every mode and corner (sign-off, 0.014); ``scan_en`` in capture 0.926 at the slow corner
     - not run (release 1.2's routes and the ECO's)
     - AFil.g2 5 windows over the PHY; LVS 27 of 27
     - 999,660 (sign-off's cell area)
   * - fix_neighbours (eco/neighbour_slack.py, release 1.2's extraction against ``signoff_fix``'s, release 1.3's constraints)
     - 5c9e94c
     - every net whose capacitance changed (1985) and the 16 new ones, in three modes at the slow and fast corners; PASS (runs/eco_fix.rst, Neighbour timing)
     - 0.1113 (func, slow, the load term's path; 0.1146 before)
     - not recorded
     - 0.0141 (release 1.2's test-mode path)
     - not run
     - not run
     - not run
