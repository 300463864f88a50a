Whole sign-off run of the third pass, by make signoff from a clean checkout
==========================================================================

``make signoff`` ran on a fresh clone of commit 3b686b9, with an empty home
folder, on CPUs 0 to 5 (flow at six threads, ``signoff run -j 6``). It rebuilt
the chip from synthesis to the ECO stage's GDS and the hand-off views (06:09
to 07:34), ran the whole ``signoff run signoff/spfi_chip.toml`` (07:34 to
09:25) and then every project check (to 09:29). The flow's results are the
third pass's to the bit: ``7_eco.v`` and ``6_final.def`` have the same sha256
sums as in runs/pass3_vc9.rst, so that record's layout, picture and flow
figures stand for this run too. This is the first whole run in which the DRC
finished, after 111 minutes with the extra rules.

The run ended ``SIGNOFF FAIL spfi_chip (not signed off): 19 passed; failed:
gatesim, rtl, crossings, routing, power, ir, drc, slack, clocks, electrical,
record``, and make stopped with ``own checks failed: keepout phy-ir
floorplan-final``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - first miss, as the tool prints it
   * - lock, design, size, structure, antenna, equiv, placement, parasitics,
       corners, bench, grid, constrained, sdc, exceptions, macros, coverage,
       lvs, mutants, goals
     - pass
     -
   * - drc
     - fail
     - density alone: ``AFil.g`` (Activ over the die under 35%), ``AFil.g2``
       (6 windows), ``GFil.g``, ``M2.j`` and ``M1Fil.h`` to ``M5Fil.h`` (11,
       13, 9, 6 and 8 windows under 25%). The main deck's front and back ends,
       the wells and the six extra parts have no marker; 1,121 ``Pad.fR``
       markers where a bond pad meets its I/O cell are noted by the tool and
       not counted
   * - slack
     - fail
     - ``setup/func/slow_1p08V_125C: -2.6019 ns [...] rd_binary[3] [...] to
       u_core.hin_fifo_data[11]``; hold -0.084 ns at fast on
       ``link_rx_word[3]``; shift hold -1.04 ns (hout gray synchronizer),
       removal -0.076 ns; ``output_setup/shift/slow_1p08V_125C: -3.181 ns
       [...] to spi_miso``
   * - clocks
     - fail
     - ``port_skew/func/slow_1p08V_125C/hout_refclk: 0.70126 ns (at most
       0.5)``; clk_core port skew 1.3241 ns in shift and capture (at most 1.2)
   * - electrical
     - fail
     - 31 slew and 42 capacitance misses at slow, worst 5.493 ns on
       ``tx_buffer``'s ``in_valid`` input and 431.8 fF on an RX SRAM pin
       register; an SRAM data input at 1.177 ns at typical (at most 0.476)
   * - crossings
     - fail
     - ``u_phy_sync.stage1 [...] must feed one flip-flop of its own clock and
       nothing else``
   * - rtl
     - fail
     - ``1743 of 8171 registers' next states differ from the RTL:
       u_core.frame_length[0]``; 66 of 2904 macro inputs
   * - routing
     - fail
     - ``top_layer: 66 nets above Metal5: clk_core on TopMetal2 at 105.000
       377.000 um``, the bond pad ports (the tool's, see signoff/pending)
   * - power, ir, gatesim
     - error
     - ``flat.sv:60198:16: Wire inputs its own output, creating circular logic
       (wire x=x)`` (the tool's, see signoff/pending); gatesim of the
       synthesized netlist passes, that of the final netlist does not build
   * - record
     - error
     - ``runs/signoff.csv has no row for spfi_chip: run once with --record``

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 8 chains of 1022 flops, 1,000 random bits each, at the pads
   * - four-state reset
     - pass, 9 control outputs known
   * - utilization
     - pass, 51.77%
   * - keep-out and floorplan on the final database
     - fail, ``phy_txn_core\[1\] Metal4 at 3748.22 1776.08``, the 0.02 um
       overhang of the third pass
   * - IR at the PHY
     - fail in this run, because the check then read the tool's IR output,
       which the netlist loop stopped. The check now runs its own analysis
       (below)
   * - interface timing
     - pass, 231 paths at slow and at fast

Afterwards the IR check was rewritten to run OpenROAD's static analysis from
the supply pads on the final database, since sign-off's ir cannot run. On this
run's database and extraction (typical corner, default activity, 139 mW on VDD
with the PHY's 25 mW estimate) it reads:

.. code-block:: text

   MISS u_phy/VDD: 29.0 mV, 2.41% of 1.2 V, limit 1.5%
   MISS VDD worst node, FILLER_264_5120 at 2823.3600 1360.8000: 56.2 mV, 4.68% of 1.2 V, limit 3%
   MISS u_phy/VSS: 20.5 mV, 1.71% of 1.2 V, limit 1.5%
   MISS VSS worst node, u_core.u_dll_tx.crc_d\[11\]_sg13g2_a21oi_1_Y at 2930.1730 797.2700: 39.1 mV, 3.26% of 1.2 V, limit 3%

What followed
-------------

Each miss has a cause and a fix in a record of its own, and the fourth pass
carries them all: the ECO on sign-off's extraction (runs/eco_pass3.rst:
setup from -2.60 to -0.63 ns, hold, removal and hout_refclk skew met on this
database), the clock trees and scan stitching (runs/clocks_pass4.rst:
crossings pass, test-mode skew 1.23 ns), the flop names that the ``rtl`` check
needs (runs/logic_pass3.rst), the project's own fill and the PHY's pin shapes
(runs/fill_keepout.rst: density passes but for five Activ windows over the
PHY's abstract, and the overhang is gone), and a wider power grid (doc/spec.rst,
Power). The ``record`` check needs a first row in runs/signoff.csv, which a
whole run with ``--record`` writes.
