SpFi chip integration notes
===========================

The SpFi chip is one flat level, ``spfi_chip``, in IHP SG13G2: a 4360 x 2132 um
die with 86 pads, nine two-port SRAMs and a black-box SerDes PHY in the
north-east corner of the core. Its behaviour at the ports and registers is in
the interface specification, and its plan, floorplan and budgets are in the
specification. These notes are for the team that delivers the PHY, for the
package and board, and for test. Every figure names the run that measured it,
as the table of runs lists them. The design handed over is release 1.3, which
repairs the host-in skid count, the link restart handshake and the scan
enable's timing as a functional ECO on release 1.2's routed database
(runs/eco_fix.rst). Release 1.2 adds the ``fct_owed`` flag to ``dll_tx`` as a
functional ECO on release 1.1's routed database (runs/eco_fct.rst). Release 1.1 is a metal-only antenna repair
of four nets on release 1.0's routed database (runs/eco_antenna.rst). The
figures below name the eighth pass's runs, which the clean rebuild of release
1.0 (commit 7689899, run ``release_7689899``) repeated to the bit. The
sign-off and own checks of each later release (runs ``signoff_eco`` and
``eco_checks``, ``signoff_fct`` and ``fct_checks``, ``signoff_fix`` and
``fix_checks``) measured them again on its database, and where releases 1.2 and
1.3 gave other values runs/eco_fct.rst and runs/eco_fix.rst list them. The chip is not signed off: sign-off ends OPEN on every release, on the
items of runs/release_1_0.rst, one of which, the Activ density over the PHY,
needs the PHY's own layout.

Hand-off views
--------------

``make fix-views`` writes the views of release 1.3's database
(``build/fix/7_eco.odb``) into ``build/fix/views``, with the release's
constraints, ``make fct-views`` those of release 1.2's (``build/fct/7_eco.odb``)
into ``build/fct/views``, ``make eco-views`` those of
release 1.1's (``build/eco/7_eco.odb``) into ``build/eco/views``, and ``make
views`` those of release 1.0's (``build/flow/7_eco.odb``) into
``build/views``, beside the PHY abstract that the flow builds there. The
parasitics are sign-off's own extraction of that database, the one its timing
check reads, and each Liberty model is written in
an OpenROAD session that holds only its own corner. The target fails when a
view cannot be written or an input is missing. It also fails when the PHY's
views differ from the ones that the ECO stage and its GDS were built with. The
views are generated, so none of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with seal ring and fill
     - ``spfi_chip.gds``
   * - abstract
     - ``spfi_chip.lef``
   * - timing models
     - ``spfi_chip_slow.lib``, ``spfi_chip_typ.lib``, ``spfi_chip_fast.lib``
   * - netlist
     - ``spfi_chip.v``
   * - parasitics
     - ``spfi_chip_slow.spef``, ``spfi_chip_typ.spef``, ``spfi_chip_fast.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - PHY views that the layout was built with
     - ``serdes_phy.lef``, ``serdes_phy_slow.lib``, ``serdes_phy_typ.lib``,
       ``serdes_phy_fast.lib``, ``serdes_phy.gds``
   * - pad list
     - ``spfi_chip_pads.csv``
   * - interface timing, every PHY and host path
     - ``spfi_chip_interface_slow.rpt``, ``spfi_chip_interface_fast.rpt``, and
       the worst slack of each interface in ``spfi_chip_interface.rst``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C). Each timing model is written in an OpenSTA session of its own corner,
from func.sdc without its ``set_driving_cell`` line, so that its arcs hold no
driver of ours and the board's drivers can be set on them (since commit
461c3d9; on the seventh pass's database that took 50 to 95 ps off the fast
model's arcs). Each row of an interface timing report is the worst path through one
PHY pin or host port in the functional mode, 231 rows at each corner.

Package and board
-----------------

Pads
~~~~

The pads are numbered counter-clockwise from the south-west corner: the south
row west to east (1 to 45), the east column south to north (46 to 57), the north
row east to west (58 to 73) and the west column north to south (74 to 86). The
coordinates are bond pad centres in um from the die's lower-left corner. Every
pad cell sits on one pad ring of IOVDD, IOVSS, VDD and VSS. The domain column
gives the supply that the pad's signal belongs to, and the PHY's Liberty relates
its pad pins to VDDA and VSSA.

The south row holds the host pads in the replaced part's order. scripts/pad_list.py
writes the list from the final database and fails unless the groups below and the
south row's order hold.

.. list-table::
   :header-rows: 1

   * - group
     - pads
   * - host data, clocks, valids and readies
     - 39
   * - I/O supply pairs in the south row
     - 6
   * - SPI and interrupt
     - 5
   * - clock, reset and test
     - 4
   * - PHY lines, reference clock and analog supply pairs
     - 22
   * - core supply pairs
     - 8
   * - I/O supply pair on the west edge
     - 2

The list below was made from release 1.3's database (run ``fix_views``), and
it equals the one of run ``pass8`` pad for pad.

.. include:: pad_list.rst

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - use
     - pads
   * - VDD, VSS
     - core, 1.2 V (1.08 to 1.32 V over the corners)
     - 82 and 81 (west), 73, 72, 71 and 70 (north), 46 and 47 (east)
   * - IOVDD, IOVSS
     - pad drivers and receivers, 3.3 V (the kit's I/O corners are 3.0, 3.3
       and 3.6 V)
     - 1 and 2, 22 and 23, 44 and 45 (south), 80 and 79 (west)
   * - VDDA, VSSA
     - the PHY's analog supply, 1.2 V
     - 69 and 68 (north), 48 and 49 (east)

VDDA and VSSA must not be joined to VDD or VSS in the package or on the board.
The core ring is fed from the four VDD/VSS pairs, each pad by a stub of its own
net. Our static IR analysis, fed from their bond pads at the workload's activity
(below) and 25 mW for the PHY, reads 1.14% on VDD and 0.85% on VSS at the worst
nodes (run ``pass8``), within the specification's 3% per rail. Both lie in the
middle of the south edge, which has no core supply pad. Bond wires and the
package are not in it.

Power
~~~~~

The power at the throughput workload comes from the gate-level simulation of
the final netlist in the bench's ``workload`` test. Its 40 us window of
sustained traffic in both directions is dumped as switching activity and read
by OpenSTA with the typical corner's extraction, which annotates 99.46% of the
pins (run ``pass8``). It is an estimate: the SRAMs' share rests on their
Liberty, and the PHY's digital power is our own 25 mW figure, since its views
carry no power.

.. list-table::
   :header-rows: 1

   * - supply
     - power at the workload
     - run
   * - VDD, 1.2 V, cells, SRAMs and the core side of the pads
     - 49.0 mW
     - ``pass8``
   * - VDD, the PHY's digital part
     - 25 mW (our estimate)
     -
   * - IOVDD, 3.3 V, pad drivers into the board loads below
     - 61.7 mW
     - ``pass8``
   * - chip with the PHY's digital part
     - 135.7 mW
     - ``pass8``

The PHY's analog power on VDDA is not included. IOVDD's figure is the
switching of the board loads (10 pF on each host output and 5 pF on
``spi_miso`` and ``irq``) at the workload's toggle rates, so it follows the
board.

Board loads and host timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing at the ports assumes these board conditions. Every input is driven
as by an sg13g2_buf_8.

.. list-table::
   :header-rows: 1

   * - ports
     - board condition
   * - ``hout_data``, ``hout_valid``, ``hout_clk``, ``hin_ready``
     - 10 pF load on a 16 mA pad
   * - ``spi_miso``, ``irq``
     - 5 pF load on a 4 mA pad
   * - ``hin_data``, ``hin_valid``
     - 3.0 ns setup and 1.5 ns hold about ``hin_clk`` at the pins
   * - ``hout_data``, ``hout_valid``
     - the receiver needs 3.0 ns setup and 1.0 ns hold about ``hout_clk``
   * - ``hin_ready``, ``hout_ready``
     - asynchronous levels, each bounded to 8.333 ns inside the chip
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - SPI mode 0 at 10 MHz. The master changes its outputs within 20 ns
       after the falling edge and samples ``spi_miso`` with 15 ns of setup
       and 5 ns of hold about the rising edge

``hout_clk`` is ``hout_refclk`` inverted, so data launched on a rising edge of
``hout_refclk`` is centred on the forwarded clock. The host paths meet their
budgets at both corners on sign-off's extraction (run ``pass8``). The slack is
the worst over the ports of a row, in ns.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``hin_data``, ``hin_valid``
     - 0.454
     - 1.922
     - 0.631
     - 1.072
   * - ``hout_data``, ``hout_valid``
     - 1.300
     - 1.510
     - 2.455
     - 3.080
   * - ``hin_ready`` (8.333 ns bound)
     - 2.839
     - 6.030
     -
     -
   * - ``hout_ready`` (8.333 ns bound)
     - 5.579
     - 7.245
     -
     -

The SPI ports are not in the interface report. Sign-off times them against the
budgets above, and they meet them in every mode and corner (run
``signoff_pass8``).

PHY
---

The PHY is a black box. We wrote its LEF, its Liberty at three corners, a GDS
abstract (made by ``scripts/gen_phy_abstract.py`` from the LEF) and a
behavioural model from the figures below. The layout was built with these
views, and ``make views`` hands over the same files. The PHY team's own views
must agree with them, or the chip's timing and layout must be checked again.

.. list-table::
   :header-rows: 1

   * - item
     - what the chip assumes
   * - outline
     - 640 x 480 um, placed in R0 with its lower-left corner at (3354.24,
       1296.54) um on the die
   * - receive data
     - ``rx_data`` valid 7.2 ns after ``clk_in`` rises, at every corner
   * - transmit data
     - ``tx_data`` needs 6.4 ns setup and 0.5 ns hold about ``clk_in``
   * - clock
     - ``clk_out`` at 62.5 MHz, returned to ``clk_in`` through our tree
   * - reset
     - ``rst_n`` is taken asynchronously and has no timing arc
   * - abstract
     - every layer from Metal1 to TopMetal2 obstructed over the whole outline,
       and no Activ drawn

Pins
~~~~

Places are in um from the PHY's own lower-left corner. The exact shapes are in
the LEF.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``tx_data[39:0]``, ``rx_data[39:0]``
     - south
     - Metal2 (even bits) and Metal4 (odd bits), 0.3 x 1.2 um
     - ``tx_data`` from x = 86.9 to 495.8, ``rx_data`` from 144.5 to 553.4
   * - ``clk_out``, ``clk_in``
     - south
     - Metal2, Metal4
     - x = 317.3 and 323.0
   * - ``rst_n``, ``ready``
     - west
     - Metal3
     - y = 42.0 and 50.4
   * - VDD, VSS
     - south
     - TopMetal1, 10 x 5 um
     - VDD at x = 40, 200, 360 and 520, VSS at x = 120, 280, 440 and 600
   * - VDD, VSS
     - west
     - TopMetal2, 5 x 10 um
     - VDD at y = 60, 220 and 380, VSS at y = 140, 300 and 460
   * - lanes 0 and 1 (``txp``, ``txn``, ``rxp``, ``rxn``), ``refclk_p``,
       ``refclk_n``
     - north
     - Metal4, 2.4 x 2 um
     - lane 0 from x = 145.0 to 295.2, lane 1 from 345.1 to 494.9,
       ``refclk_p`` and ``refclk_n`` at 544.8 and 595.2
   * - lanes 2 and 3
     - east
     - Metal5, 2 x 2.1 um
     - lane 3 from y = 130.2 to 262.1, lane 2 from 306.2 to 438.1
   * - VDDA, VSSA
     - north
     - TopMetal1, 10 x 5 um
     - x = 45 and 95
   * - VDDA, VSSA
     - east
     - TopMetal2, 5 x 10 um
     - y = 42 and 86

Supplies and keep-out
~~~~~~~~~~~~~~~~~~~~~

The PHY's VDD and VSS pins take our core grid, whose straps stop at its edge.
VDDA and VSSA come from their own two pad pairs (pads 69 and 68 on the north
edge, 48 and 49 on the east edge) by wires between the core ring and the pads,
and never join VDD or VSS. Sign-off's LVS is clean (run ``signoff_pass8``, 27
of 27 items): it finds no short and no open, and it compares VDDA and VSSA as
ports of their own among the chip's 72. Our keep-out check finds VDDA and VSSA
joined to the PHY's pins and to their own two pads each, and to nothing else
(run ``pass8``).

No cell sits within 30 um of the PHY's outline, and no wire or strap of ours
crosses it except onto its pins. The keep-out check passes on the database and
on the GDS (run ``pass8``). Our wires and fill stay outside the outline, so the
PHY's own layout must stay inside it.

IR drop
~~~~~~~

The specification allows 3% of static drop on each rail and gives half of it to
the PHY's own grid, so our drop at the PHY's VDD and VSS pins is held to 1.5%.
The PHY's digital power is our estimate of 25 mW on VDD for four lanes of
parallel-side logic at 62.5 MHz, because no figure from the PHY team was
available. With it, and with the activity of the workload's window from the gate-level
simulation, our drop at the PHY's pins reads 4.7 mV (0.39%) on VDD and
4.4 mV (0.36%) on VSS (run ``pass8``). The PHY's grid must keep its own drop
within the other 1.5%, and the analysis must be run again once the PHY team
gives its power.

Activ density
~~~~~~~~~~~~~

The kit's density rule AFil.g2 asks for at least 25% Activ in every 800 um
window. Our fill leaves five windows over the PHY below that, because the
abstract draws no Activ and marks the whole outline as no-fill. The rest of
these windows is pad ring, keep-out and a few rows of cells. Sign-off finds
exactly these five windows and no other density fault (run ``signoff_pass8``).
The windows pass once the PHY's layout brings at least 21% Activ over its own
area. The kit's density deck measured them on the third pass's layout with
the flow's fill (run ``pass3_vc9``, record Fill density and the PHY pin
overhang).

.. list-table::
   :header-rows: 1

   * - window (um)
     - Activ
     - share of the window that is PHY
     - Activ that the PHY's area must bring
   * - (3200, 1332) to (4000, 2132)
     - 15.75%
     - 44%
     - 20.8%
   * - (3200, 1200) to (4000, 2000)
     - 16.74%
     - 48%
     - 17.2%
   * - (3200, 800) to (4000, 1600)
     - 20.45%
     - 30%
     - 15.0%
   * - (3560, 1332) to (4360, 2132)
     - 22.85%
     - 30%
     - 7.1%
   * - (3560, 1200) to (4360, 2000)
     - 23.32%
     - 33%
     - 5.1%

Interface timing
~~~~~~~~~~~~~~~~

Every path to and from the PHY meets its Liberty arcs at both corners on
sign-off's extraction (run ``pass8``). The slack is the worst over the pins of a
row, in ns.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``tx_data``
     - 6.843
     - 8.175
     - 1.252
     - 0.214
   * - ``rx_data``
     - 7.599
     - 7.597
     - 6.111
     - 6.300
   * - ``ready`` (8.333 ns bound)
     - 0.164
     - 0.291
     -
     -

``ready`` is asynchronous to every clock. It clears ``phy_released`` at once and
enters a two-flop synchronizer, and its bound keeps that path within one core
period after the PHY's 7.2 ns output delay. A later ``ready`` would break the
bound, so the PHY's views must keep that figure.

Test
----

``test_mode`` high selects ``clk_core`` at the root of every clock domain and
takes every domain's reset from the ``rst_n`` pad. The PHY's ``rst_n`` is then
held low, and its ``ready`` resets nothing. With ``scan_en`` high the eight scan
chains shift in on ``hin_data[7:0]`` and out on ``hout_data[7:0]`` at up to
25 MHz, and with ``scan_en`` low the chip captures. The tester holds ``rst_n``
high while it shifts.

Chains 0 and 1 hold 1023 flops, since release 1.2 added ``fct_owed`` to chain
0 and release 1.3 ``request_turn`` to chain 1, and the other six hold 1022.
1000 random bits shift through every chain from its input pad to its output
pad in simulation (run ``fix_checks``). A chain that passes from one clock
domain's tree to another has a lockup latch.

The test-mode constraints assume this tester timing about the rising edge of
``clk_core`` at 40 ns. The capture mode times ``scan_en`` as one of these
inputs, so its change between shift and capture is checked at every scan flop
and clock gate. Setup and hold are met under it in both test modes at every
corner (run ``signoff_fix``).

.. list-table::
   :header-rows: 1

   * - ports
     - tester timing
   * - inputs, ``scan_en`` and the scan inputs among them
     - change between 2 ns and 10 ns after the rising edge
   * - ``hout_data``, ``hout_valid``, ``hin_ready``, ``irq``
     - strobed from 30 ns to the next rising edge
   * - ``hout_clk``
     - strobed high from 32 ns to the next rising edge. It is ``clk_core``
       inverted, and rises about 9.3 ns after the falling edge at the slow
       corner into 10 pF
   * - ``spi_miso``
     - strobed from 10 ns before the next falling edge to that edge, because it
       leaves its flop on the falling edge as in SPI mode 0
