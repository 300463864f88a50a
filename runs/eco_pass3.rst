ECO on sign-off's extraction, third pass
========================================

The ECO stage was run again on the third pass's final database (RTL of
865418c, ``VC_COUNT`` 9, flow of 85dffce, run ``pass3_vc9``), with eco.tcl
reading sign-off's own extraction. The final database and its siblings were
copied from that run, so no stage before the ECO was repeated. Each round
ran its two eco.tcl sessions at three threads on CPUs 6 to 8, and each result
was judged by ``signoff run --only slack,electrical,clocks,routing`` at
``-j 3``.

Why the flow and sign-off disagreed
-----------------------------------

Sign-off read -2.60 ns of setup on the hin FIFO's read path, where the ECO
stage's own report had +1.26 ns on the same endpoints. We timed the third
pass's 7_eco.odb three ways in one OpenROAD session:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup to ``hin_fifo_data[11]``, func, slow
   * - sign-off's slow SPEF of 7_eco.odb
     - -2.60 ns (as sign-off)
   * - the flow's extraction set-up on the same database
     - -2.54 ns
   * - the flow's closing report (global-route estimate)
     - +1.26 ns on ``hin_fifo_data[7]``, +1.34 ns on ``[11]``

The extractions are not the cause. Both use the kit's rules, and the
typical SPEF that the final stage writes is the same as sign-off's, number
for number. The corners differ a little: the flow scaled resistance and
capacitance by 1.11 for slow, where sign-off scales capacitance alone by
1.12, and its fast SPEF came out at 80% of nominal instead of 89%, because
``adjust_rc`` scales the extracted values and not the last adjusted ones
(``*D_NET *2`` reads 0.225021 pF typical, 0.180422 in the old fast SPEF).

The cause was the ECO script itself. It read the final stage's SPEF, but
never set a source for estimates, so every net that the repair edited was
timed with its pins and no wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``repair_design`` put ``fanout25997`` (a ``sg13g2_buf_1``) on ``rd_binary[3]``
with 14 loads spread over 450 um of the host band and a scan input in the RX
buffer, 950 um north. Sign-off found 363 fF on it, a 2.28 ns slew and
1.92 ns of delay. ``repair_timing`` then met setup (+0.005 ns) on the same
blind nets. The closing report ran ``estimate_parasitics -global_routing``
after ``global_route -end_incremental``, which had routes only for the 697
nets that it had just rerouted, and the estimate first deletes all
parasitics. Every other net lost its wire capacitance: the clock buffer
``clkbuf_5_0_0_clk_core_core_regs`` drove 0.04 pF there and 0.386 pF in
sign-off, and the launch clock arrived 1.5 ns earlier than in sign-off.

Fix
---

* The Makefile runs ``signoff run --only parasitics`` on the round's input
  (``-D stage=6_final``, a new variable of the sign-off configuration), and
  eco.tcl reads those SPEFs at slow, typical and fast after
  ``estimate_parasitics -placement``, which gives the repair its source for
  edited nets. The odb edits of the port branches and clock buffers left the
  estimator's record stale (EST-0104 in the first try), so the extraction is
  read again after them.
* Hold is repaired at all three corners, and in the test modes by a second
  session with capture.sdc and ``scan_en`` free.
* ``repair_design`` passed 26 drivers that the extraction shows over 300 fF,
  since it judges each net by its own Steiner estimate (0.19 pF against
  0.34 pF on ``seen_count[1]``). Each now gets a ``sg13g2_buf_4`` for its
  loads, and a macro input over its slew limit gets one beside the pin.
* The final stage scales capacitance alone, by 1.12 and 0.88, as sign-off
  does.
* A second round repairs on the extraction of the first round's routed
  result.

Routing the changes took three tries. Detailed routing first stopped with
``[ERROR DRT-0206] checkConnectivity error`` on four nets that kept their old
wires although pins of unchanged cells had moved onto or off them
(``repair_timing`` swapped pins on nine cells and removed one buffer).
Changed nets are now found by pin. The next result routed,
but sign-off found ``175 of 48506 signal nets open``, nets of new hold and
repair cells without any wire (``hold26104/X [...] does not reach
u_core.link_tx_word[25] [...] /SCD``). The incremental global router had not
seen those nets change, since the repairs came before
``global_route -start_incremental``, and gave them no guides. Each changed
net is now made again after it starts. The host band's claim rule also
moved three of ``repair_design``'s long-wire repeaters 1 mm south
(``max_cap25960`` from 1537 um to 473 um), so new cells outside the band now
stay there.

Results
-------

Round 1 was run with the script as it stood after the first routing fix,
with changed nets found by cell: the repeaters above were moved, no buffers
were added for leftover capacitance, and 175 nets were left unrouted. Round 2 ran the committed
script on that result, so it also routed those nets.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - third pass ECO
     - final stage, no ECO
     - round 1
     - round 2
   * - setup, func, slow
     - -2.60 ns, 34 ends
     - -1.33 ns, 49 ends
     - -0.38 ns, 20 ends
     - -0.63 ns, 21 ends
   * - hold, func, slow / typ / fast
     - -0.062 / -0.080 / -0.084 ns
     - -0.146 / -0.131 / -0.119 ns
     - -0.191 / -0.146 / -0.118 ns
     - +0.164 / +0.089 / +0.016 ns
   * - hold, shift, slow / typ / fast
     - -1.04 / -0.73 / -0.54 ns
     - -1.24 / -0.85 / -0.61 ns
     - -0.19 / -0.17 / -0.14 ns
     - +0.159 / +0.089 / +0.016 ns
   * - removal, shift, slow / typ / fast
     - -0.08 / -0.22 / -0.26 ns
     - -0.27 / -0.34 / -0.33 ns
     - +0.22 / -0.03 / -0.11 ns
     - +0.49 / +0.31 / +0.11 ns
   * - slew misses at slow (std cells 2.5 ns, SRAM 0.6 ns)
     - 31, worst 5.49 ns
     - 155, worst 4.83 ns (std cell)
     - 5, all SRAM inputs, worst 0.705 ns
     - 1, an SRAM input at 0.600 ns
   * - capacitance misses at slow (300 fF)
     - 42, worst 432 fF
     - 88, worst 611 fF
     - 38, worst 378 fF
     - 4, worst 378 fF (``fanout26321``)
   * - hout_refclk port skew, func, slow (0.5 ns)
     - 0.70 ns
     - 1.30 ns
     - 0.71 ns
     - 0.41 ns (met)
   * - clk_core port skew, shift and capture (1.2 ns)
     - 1.32 ns
     - 1.52 ns
     - 1.57 ns
     - 1.61 ns
   * - open nets
     - 0
     - not run
     - 175
     - 0

The worst setup path of round 1 is no longer the hin FIFO::

    fail setup/func/slow_1p08V_125C: -0.37807 ns (at least 0),
      u_core.u_qos_scheduler.leaf[276]_sg13g2_dfrbpq_1_Q/Q to
      u_core.u_qos_scheduler.quad_q[63]_sg13g2_dfrbpq_1_Q/D;
      20 of 17546 endpoints miss, by 4.373 ns in all

Round 2 meets hold and removal in every mode at every corner, the
hout_refclk port skew, and leaves no open net; the routing check's rules and
opens items pass. Its setup miss comes from a buffer that round 2 added
itself, on the estimate, and that sign-off sees with a routed wire::

    fail setup/func/slow_1p08V_125C: -0.63001 ns (at least 0),
      u_core.u_reset_ctrl.u_hout_core_sync.stage2_sg13g2_dfrbpq_1_Q/Q to
      u_core.u_rx_buffer.u_sram[0].u_macro/B_ADDR[6];
      21 of 17546 endpoints miss, by 6.088 ns in all

    8  378.0899  2.3799  1.7989  5.9875 ^ fanout26321/X (sg13g2_buf_1)

The same ``sg13g2_buf_1`` is the worst capacitance miss. A round reads the
extraction of its input only, so what it adds is judged on the Steiner
estimate, which reads low on these long nets. A third round on the
extraction of 7_eco.odb would see it, but it was not run.


Still failing and not checked
-----------------------------

* Setup at func slow, -0.63 ns on 21 endpoints (above).
* Electrical: four capacitance misses at slow (worst 378 fF) and one SRAM
  input at 0.5998 ns against 0.5952 ns.
* ``spi_miso`` output setup in shift and capture, -3.16 ns, and the clk_core
  port skew in the test modes, 1.61 ns against 1.2. Neither is a matter for
  the ECO (the pad's board load and the test-mode clock feeds).
* The routing check's ``top_layer`` item, the tool's finding already listed
  for the third pass.
* Not run on the result: the GDS of round 2, drc, lvs, antenna, placement
  and the rest of sign-off, gatesim, and the project's own checks. The
  flow's own antenna check after the last round reads 0 net violations.
* ``make -C flow eco`` was not run end to end. Round 1's extraction ran from
  the Makefile's command, and the sessions were started by hand with the
  Makefile's variables. Round 1 used earlier versions of eco.tcl (see
  above), and round 2 took sign-off's extraction from the round-1 sign-off
  run instead of its own ``--only parasitics`` call.
