Antenna ECO on release 1.0 (release 1.1)
========================================

The strict antenna check (runs/own_checks.rst, Stricter antenna deck) fails on
release 1.0's GDS with four nets, each marked at both gate polygons of one
input under Ant.b on Metal4 and every metal above (run ``strict_release10``).
Release 1.1 clears them by a metal-only change on release 1.0's routed
database, made by eco/antenna_eco.py (doc/flow.rst, Antenna ECO). This record
covers the ECO run ``eco_antenna``, its whole sign-off ``signoff_eco`` and the
own checks on its database, ``eco_checks``. Release 1.0's database is the one
that the clean rebuild ``release_7689899`` made, whose every stage equals the
eighth pass's to the bit.

Cause
-----

The deck judges a gate by the metal that the layers up to the one judged join
to it, and lets a driver's diffusion protect it only once those layers reach
the driver. In all four nets the driver reaches the marked gate only through
Metal5, so everything below Metal5 on the gate's side counts. The router's own
check counts the driver at any layer and passed them.

eco/antenna.py rebuilds a net from its routed wire, the cells' pins and their
LEF antenna areas, and computes the deck's cumulative ratio for each gate. It
gave the deck's four ratios within 0.1, and shows where each gate collects its
metal:

.. list-table::
   :header-rows: 1

   * - net
     - marked input
     - deck, release 1.0
     - driver joins on
     - gate collects on
   * - ``u_core.u_rx_buffer.g_vc[2].length_q[3]``
     - B2 of the ``u_rx_buffer`` length mux (sg13g2_a22oi_1)
     - 200.05
     - Metal5
     - Metal4: a trunk of about 570 um that two more gates share (162 of the 200)
   * - ``u_core.u_rx_buffer.g_vc[7].length_q[5]``
     - SCD of ``u_tx_buffer.port_data[2]`` (sg13g2_sdfrbpq_2), a scan path
     - 202.42
     - Metal5
     - Metal4: 224 um from a 9 um Metal5 hop down to the gate
   * - ``u_core.u_qos_scheduler.g_credit[8].limit_q[2]``
     - A of ``hold25822`` (sg13g2_dlygate4sd3_1), a hold buffer
     - 202.68
     - Metal5
     - Metal4 (63 um, 116 of the 202) and Metal2 (43 um, 79)
   * - ``u_core.u_hin_port.pad_data_q[14]``
     - A of ``place21718`` (sg13g2_buf_1)
     - 200.54
     - Metal5
     - Metal3: the gate sits on a 145 um Metal3 bridge between the two halves
       of the net's Metal5 spine (161 of the 200)

Fix
---

Each driver now joins at or below the metal where its gate collects, the
metal at which the gate's ratio first passes half the limit:

* The first three nets collect on Metal4, and each reached its driver through
  a short Metal5 hop between two Metal4 wires, used by nothing else. A Metal3
  jog on a free track takes the hop's place, so the driver joins on Metal4.
* The fourth collects on Metal3, so a join on Metal4 would still leave 165. The
  end of its Metal3 bridge is carried 6.7 um along its track to the driver's
  Metal2 column, and that Metal2 9.7 um up to the track, with a Via2. The
  driver then joins on Metal3 and the Metal5 spine stays as it was.

The script tries tracks nearest the old hop first, and takes one only when
every new shape is clear of other nets by the LEF spacing and every new cut of
every other cut by 0.29 um (doc/flow.rst, Antenna ECO). Its report
(build/eco/7_eco_antenna.rpt)::

  8 marked gate polygons on 4 nets
  gate place21718/A
    the gate collects on Metal3
    Metal3 from 3578.400 to 3585.120 at y 385.560, Via2 at 3585.120 385.560, driver's Metal2 lengthened by 9.660 um
  gate hold25822/A
    the gate collects on Metal4
    jog at y 993.300 blocked: Metal3 near net24340 at 2042.780 993.200
    jog at y 992.880 blocked: Metal3 near u_core.u_tx_buffer.g_vc\[7\].count_q\[6\] at 2043.260 992.780
    jog at y 993.720 blocked: Metal3 near net24341 at 2045.180 993.620
    Metal3 jog from 2046.720 to 2044.800 at y 992.460 replaces the Metal5 hop at 2046.720 993.300, new Via3 at x 2046.720, 2044.800, Metal4 lengthened by 0.840 um
  gate ..._sg13g2_a22oi_1_Y/B2
    the gate collects on Metal4
    jog at y 1502.340 blocked: Metal3 near u_core.u_rx_buffer.stream_head\[2\] at 1778.300 1502.240
    Metal3 jog from 1777.440 to 1790.880 at y 1501.920 replaces the Metal5 hop at 1777.440 1502.340, new Via3 at x 1790.880, Metal4 lengthened by 0.000 um
  gate u_core.u_tx_buffer.port_data\[2\]_sg13g2_dfrbpq_1_Q/SCD
    the gate collects on Metal4
    Metal3 jog from 1936.800 to 1927.680 at y 993.300 replaces the Metal5 hop at 1936.800 993.300, new Via3 at x 1936.800, 1927.680, Metal4 lengthened by 0.000 um
  4 of 4 nets joined below Metal5

The blocked tracks show why the router went up to Metal5 in the first place:
the Metal3 tracks at the hops were taken. Each other gate on the four nets
keeps or lowers its ratio:

.. list-table::
   :header-rows: 1

   * - gate (net)
     - before (model)
     - after (model)
   * - B2 of the length mux (``length_q[3]``)
     - 200.0
     - 38.2
   * - SCD of ``g_vc[4].next_length_q[3]`` (``length_q[3]``)
     - 165.6
     - 3.8
   * - A of the ``length_q[3]`` feedback nand2 (``length_q[3]``)
     - 164.0
     - 12.6
   * - SCD of ``port_data[2]`` (``length_q[5]``)
     - 202.4
     - 4.2
   * - A of ``hold25822`` (``limit_q[2]``)
     - 202.7
     - 86.7
   * - A of ``place21718`` (``pad_data_q[14]``)
     - 200.5
     - 3.9
   * - SCD of ``u_fifo.entry_data[504]`` (``pad_data_q[14]``)
     - 39.4
     - 3.7

Only these four nets were written again. In the DEF, the change is 21 wiring
statements: three Metal5 segments and six Via4 removed, and four Metal3
segments, five Via3, one Via2, 0.84 um of Metal4 and 9.66 um of Metal2 added. The run
took 34 s and gives the same database byte for byte each time.

Sign-off
--------

``signoff run signoff/spfi_chip_eco.toml -D result=build/eco --record -j 11``
ran on CPUs 0 to 10 in 35 minutes (run ``signoff_eco``, 2026-12-26, with the
ECO and configuration of commit d89a374):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 211 s
   PASS  frozen       15 of 15 items passed, 383 s
   PASS  rtl          6 of 6 items passed, 1156 s
   PASS  lvs          27 of 27 items passed, 1697 s
   OPEN  drc          3 of 4 items passed, 2098 s
           fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (3600.00, 1200.00) ...
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... setup_slack_ns=0.10708 hold_slack_ns=0.014091 ...
   SIGNOFF OPEN spfi_chip_eco (not signed off): 25 passed; open: gatesim, routing, power, ir, drc; not applicable: rebuilt, levels, faults, record

The open checks are release 1.0's, with the same findings (runs/tool_retry.rst,
Retried on release 1.1), and each has its row in signoff/pending. frozen holds
ports, netlist, logic, placement, the base layers, the clock tree, pins, pin
order, outline and the wiring of Metal1, Via1 and the top metals and their
vias to release 1.0's database, with no change in any. Its figures are 0
cells added, removed, resized and moved, and 4 nets rerouted, which is what
the change needs, one net for each marked gate, and the goals hold them there.
The specification's three goals appear twice among the eleven, because the
level includes both its own limits and, through spfi_chip's configuration,
release 1.0's, which are equal. The recorded figures equal release 1.0's but
for the wire length, 4,580,490 um against 4,580,470 um.

Timing
------

The ECO moves wire on four nets and, through coupling in the extraction, the
capacitance of their neighbours. eco/neighbour_slack.py compares the two
sign-off extractions at the slow corner and times every net whose
capacitance changed, in the three modes at the slow and fast corners, on
release 1.0's run and on ``signoff_eco`` (11 minutes on one CPU)::

  python3 eco/neighbour_slack.py --before RELEASE_1_0_RUN --after build/signoff/spfi_chip_eco --out build/eco/neighbours

Fifty nets changed, by -1.07 to +1.86 fF. No path through them moved by more
than 7 ps, and the worst after the ECO are 0.251 ns of setup and 0.0219 ns of
hold, the latter on the scan path into ``port_data[2]``'s SCD (capture mode,
fast corner), which gained 0.3 ps:

.. list-table::
   :header-rows: 1

   * - net
     - capacitance
     - worst setup, before and after (ns)
     - worst hold, before and after (ns)
   * - ``u_hin_port.pad_data_q[14]``
     - +1.86 fF
     - 5.266, 5.262
     - 0.315, 0.321
   * - ``u_rx_buffer.stream_head[2]``, a neighbour
     - +1.18 fF
     - 5.857, 5.850
     - 0.233, 0.235
   * - ``u_rx_buffer.g_vc[2].length_q[3]``
     - -1.07 fF
     - 3.551, 3.557
     - 0.368, 0.366
   * - ``u_qos_scheduler.g_credit[8].limit_q[2]``
     - +0.47 fF
     - 3.048, 3.045
     - 0.283, 0.283
   * - ``u_rx_buffer.g_vc[7].length_q[5]``
     - +0.24 fF
     - 3.610, 3.609
     - 0.0216, 0.0219

The chip's worst hold, 0.014 ns in the test modes at the slow corner, lies on
no changed net and is release 1.0's.

The script fails when a path through a changed net misses. It was seen to fail
on a copy of ``signoff_eco``'s extraction in which every capacitance of
``pad_data_q[14]`` was multiplied by 2000 (3 minutes on three CPUs)::

  u_core\.u_hin_port\.pad_data_q\[14\]	+1.855	setup	5.2661	-2720.8035	func slow
  neighbour_slack: worst after the ECO, setup -2720.8035 ns, hold 0.0219 ns
  neighbour_slack: FAIL: 1 checks miss after the ECO

Own checks
----------

``make own-checks`` ran on the ECO's database, GDS and ``signoff_eco``'s
extraction, on CPUs 12 to 14 (run ``eco_checks``, 21 minutes), and every
check passed: scan shift through all eight chains of 1022 flops, the
four-state reset, 49 gate-level runs (243 and 17 as in RTL), power 110.7 mW
at 99.46% annotated (VDD 48.98 mW, IOVDD 61.70 mW, and 25 mW for the PHY),
utilization 51.75%, the keep-outs in the database and the GDS, IR at the
workload 1.14% on VDD and 0.85% on VSS, 0.39% and 0.36% at the PHY's pins,
the floorplan check (no signal wire above Metal5) and the interface timing,
whose 231 paths at each corner have the slacks of release 1.0's reports.

The strict antenna check ran on the ECO's GDS (run ``strict_eco``, 37
minutes) and passed::

  antenna_strict: deck ran to its end in 2195 s on build/checks_eco/antenna_strict/antenna_strict.lyrdb
  antenna_strict: PASS, no marker

Fill
----

The flow's GDS script fills every layer again on the ECO's DEF. fill.py
placed the same number of boxes as on release 1.0 on the front end (42,019),
Metal1 and Metal4, three more on Metal2, three fewer on Metal3 and four fewer
on Metal5, the layers whose wires changed. The seal ring and the top-metal
fill come from the kit's scripts, as before.

Not checked
-----------

The ECO's own clearance test uses the LEF spacing at its widest run length
and no end-of-line or notch rule, so sign-off's DRC and routing checks are
what show the new shapes legal. eco/antenna.py counts via pads and pin
shapes as the router writes them and is an estimate of the deck's figure,
which is why the strict check on the GDS is the judge.

Views
-----

``make eco-views`` wrote all 21 hand-off views from the ECO's database and
``signoff_eco``'s extraction into build/eco/views (run ``eco_views``, 2 min 25 s
on CPUs 12 to 14). Against release 1.0's views of run ``release_7689899``, the
LEF, netlist, SDCs and interface excerpt are the same files, the pad list
differs only in its header's path and hash (86 pads, the south row in the
replaced part's order), and each Liberty model holds the same lines in another
order of its arcs.
