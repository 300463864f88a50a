Fourth pass: clock trees, scan stitching and test-mode timing
==============================================================

The RTL of commit 865418c (RTL freeze, ``VC_COUNT`` 9) went through the flow
of this commit on the frozen 4360 x 2132 um outline, ``make -C flow eco`` at
four threads on CPUs 9 to 12, from synthesis at 06:51 to the ECO stage's GDS at
08:35. The ECO stage is main's at that time. ``signoff run --only
slack,clocks,crossings,electrical,structure,equiv`` then ran on its ECO
database, and ``make scan-shift`` on the same database and scan report. The
other checks were not run on this pass. The third pass (runs/pass3_vc9.rst) is
the reference for every "before" figure.

Causes
------

Crossings. The stitcher grouped each stripe by clock tree and cut clk_core into
pieces between the other trees, so a synchronizer's next stage could land
anywhere on the chain. On the third pass's placement 52 of the 55 first stages
(``*.stage1*``) fed a second scan input besides their own next stage, and
``u_reset_ctrl.u_phy_sync.stage1`` fed the lockup latch ``scan_lockup_0_2``,
which is the one the crossings check reported.

Test-mode skew. In the test modes every domain runs on clk_core through its
clock mux. The hin and hout domains each have two flops outside the host band,
their reset synchronizers in ``reset_ctrl`` above the south SRAM row (near
y = 800 um, while the band ends at 489 um). With them on the mux's net the tree
builder spread both host trees over the SRAM row, its branch points were
legalized off the macros, and tree nets of two pins came out up to 1.2 mm long
(``clknet_3_5_2_u_core.hout_clk_root``). Every register of the domain was timed
to that far end. In shift mode at the slow corner the hout gray synchronizer
(``u_wr_gray_sync.stage1[4]``) was clocked at 5.02 ns against 3.12 ns for the
clk_core flop that feeds it, which gave the 28 hold misses, and the hout reset
synchronizer at 5.38 ns against a mean of 4.05 ns gave the port skew and the
removal misses. The mux2_2 at each host root also drove 0.2 pF with 0.6 ns of
slew.

hout_refclk port skew. The ECO stage measured each port branch only on
registers that a leaf buffer drives directly, and left the hout port registers
0.70 ns ahead of their domain's mean.

spi_miso. Its flop takes the falling edge, as SPI mode 0 requires, so in the
test modes it launches at 20 ns. The clock arrives 4.1 ns later and the 4 mA
pad takes 5.9 ns into 5 pF, so the output settles at 32 ns, after the tester's
strobe at 30 ns less 1.2 ns of uncertainty. No tree can recover that.

Fixes
-----

* flow/scan_stitch.tcl: each first stage and the flop its Q drives go to one
  stripe as a unit, and the next stage follows its first stage directly after
  the grouping by tree. The place stage fails on a split pair.
* flow/clock_trees.tcl, flow/cts.tcl: the host domains' flops above the band
  move to a buffer of their own at the mux before the tree builder runs, and
  the buffer is joined straight to the mux output afterwards. A sg13g2_buf_16
  beside each host clock mux takes its loads. Port branch alignment finds the
  branch's registers through every buffer below its root.
* flow/settings.tcl: the tree stage aligns the hout port branch as it does the
  hin one.
* constraints/shift.sdc, constraints/capture.sdc: the tester strobes
  ``spi_miso`` from 10 ns before the next falling edge of clk_core, the edge
  that launches it. This changes the tester budget for one pin and has to be
  accepted with the tester program.

Tree stage
----------

OpenSTA on each tree stage database with placement parasitics, capture mode,
slow corner, arrival at the scan flops' clock pins (ns). Before is the third
pass's ``4_cts.odb``, after is this pass's.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core mean
     - 4.22
     - 4.24
   * - hin domain mean and latest
     - 5.15, 5.39
     - 4.95, 5.15
   * - hout domain latest
     - 5.03 (``u_hout_sync.stage2``)
     - 4.49
   * - latest reset register against the mean of 4,518
     - +0.83
     - +0.51
   * - test-mode hold before and after repair
     - -0.54, +0.05
     - -0.62, +0.05
   * - func setup and hold after repair
     - 0.00, +0.05
     - +0.01, +0.05

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - third pass
     - this pass
   * - crossings
     - fail, ``u_phy_sync.stage1 [...] feeds scan_lockup_0_2``
     - pass, 18 of 18 items
   * - structure, equiv
     - pass
     - pass
   * - clk_core port skew, shift and capture, slow
     - 1.32 ns, 11 registers over
     - ``1.2291 ns (at most 1.2), u_core.u_tx_buffer.fetch_slot_vc[18] [...] at
       2.856, mean 4.085; 3 of 4557 port registers over``
   * - hout_refclk port skew, func, slow
     - 0.70 ns, 17 of 17 over
     - ``0.51741 ns (at most 0.5), hout_valid_core [...] at 1.947, mean 2.464;
       3 of 17 port registers over``
   * - hold, shift, slow
     - -1.04 ns, 28 endpoints (hout gray synchronizer)
     - ``-0.58832 ns, hin_data[11] to u_core.u_hin_port.pad_data_q[11]``, 24
       endpoints; the hout gray synchronizer -0.23 ns at fast
   * - removal, shift
     - -0.26 ns (``hout_state`` to ``u_hout_sync``)
     - -0.055 ns at fast (``hin_state[0]`` to ``u_hin_sync.stage1``), 2
       endpoints
   * - ``spi_miso`` output, shift and capture
     - -3.18 ns
     - met
   * - ``hout_clk`` output, shift and capture, slow
     - met
     - ``-0.9535 ns (at least 0), clk_core to hout_clk``
   * - clock pin slew, typical
     - met
     - ``273.59 ps (at most 150), u_wr_gray_sync.stage1[0] [...] 6 of 8217
       pins over``
   * - setup, func, slow
     - -2.60 ns, 34 endpoints
     - -0.41 ns, 22 endpoints (hin FIFO read mux, as before)
   * - hold, func, fast
     - -0.084 ns, 4 endpoints
     - -0.057 ns, 3 endpoints (``link_rx_word[3]``, as before)
   * - electrical, slow
     - 31 slew, 42 capacitance misses
     - 20 slew (worst ``ANTENNA_740/A`` 4.18 ns), 38 capacitance misses

The run ended ``SIGNOFF FAIL spfi_chip (not signed off): 3 passed; failed:
slack, clocks, electrical``. ``make scan-shift`` passed: ``8 chains of 1022 to
1022 flops, 1000 random bits each``.

What still fails
----------------

Test-mode hold is repaired once, at the tree stage, on placement estimates.
Before the ECO this pass's final database still read -0.43 ns on the hout gray
synchronizer in shift mode, and the ECO stage repairs the functional mode
only. The ECO's port alignment also delayed the hin port branch, and the pad
registers miss hold against the tester's 2 ns inputs by 0.59 ns. The next
step is hold repair under the capture constraints in the ECO stage, on the
extraction. The ``hout_clk`` output miss, the slew on the hout gray
synchronizer's clock pins and the remaining port skew (0.03 ns over in each
case) were not traced in this pass. The hin FIFO read mux and the electrical
misses are outside the clock and scan work.
