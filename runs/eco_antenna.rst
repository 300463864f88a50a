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
