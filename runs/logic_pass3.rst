Third pass: the rtl check's differences and the power netlist loop
===================================================================

The third pass's sign-off run (runs/pass3_vc9.rst) failed the ``rtl`` check
while ``equiv`` passed, and it ended ``power`` and ``ir`` in an error. We
traced both with signoff 1.6d on one CPU (``-j 1``). For the rtl check we
synthesized the frozen RTL (commit 865418c, ``VC_COUNT`` 9) again with
``make -C flow synth`` and with trial copies of flow/synth.tcl, and loaded each
netlist unplaced into a database (read_lef, read_verilog, link_design,
write_db). Each such folder then went through
``signoff run signoff/spfi_chip.toml -D result=FOLDER --only rtl``, since the
check reads only the netlist of ``files.odb``.

The rtl check
-------------

The check pairs the flops of the final netlist with the RTL's registers by
name, by the instance or by the output net. The kit's library has no flop with
an asynchronous set, so Yosys maps each register that resets to 1 onto
``sg13g2_dfrbpq_1`` between two inverters. There are 252 of them (233
``$_DFF_PN1_`` and 19 ``$_DFFE_PN1P_`` before mapping), among them the free
word counts, the credit counts, the synchronizers with a reset value of 1 and
the reset-state bit of every state machine that synthesis recodes as one-hot:

.. code-block:: text

   Recoding FSM `$fsm$\u_core.u_dll_tx.link_state$4861' from module `\spfi_chip' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
   mapped 8178 $_DFF_PN0_ cells to \sg13g2_dfrbpq_1 cells.

ABC then absorbs the inverters, and the net that carried the register's name
goes with them. autoname names such a flop after the logic at its input, as in
``u_core.u_tx_buffer.free_words[130]_sg13g2_nand2_1_A_Y_sg13g2_xor2_1_A_X_sg13g2_dfrbpq_1_D``,
and the check finds no partner for it. It leaves ``link_state`` in dll_tx and
``pack_state`` in tx_buffer unpaired, two machines whose reset-state bit is
such a flop, and every register that reads them fails in turn: dll_tx's CRC, slot and retry SRAM
address registers, the lane_tx FIFO, tx_buffer's counts, and dll_rx through
``link_up``. ``frame_length[0]``, the first name printed, is a plain copy of
``eof_length`` in dll_rx, which loads on ``eof_pass``, and ``eof_pass`` needs
``link_up``, which dll_tx decodes from ``link_state``.

The layout is not the cause. The third pass's synthesized netlist on its own
fails in the same way (run ``base`` below), and equiv proves the final netlist
equal to it. The RTL is not at fault either: the same RTL passes once the flops
carry their registers' names.

The fix is a naming step in flow/synth.tcl, as the check's help recommends:
``splitnets`` and ``rename -wire`` on every flop before dfflibmap, which gives
names in Yosys's form (``u_core.u_tx_buffer.free_words[130]$_DFF_PN1_``).
After ABC every flop but the 252 set flops goes back to autoname's form
(``frame_length[0]_sg13g2_dfrbpq_1_Q``), which the place and scan stages
match. Note that the rename must take every flop. Renaming only the set flops
(run ``v4``) passed too, but it reordered ABC's inputs and changed the mapping.
The committed form gives the third pass's netlist with 252 new flop names:
30,962 cells and 649,527 um2 with the same count of every cell, and equiv
proves it equal to the third pass's synthesized netlist (8,180 of 8,180
registers).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - registers that differ
     - macro inputs that differ
     - registers without partner (RTL, netlist)
     - verdict
   * - third pass sign-off
     - final netlist of the ECO stage
     - 1,743 of 8,171
     - 66 of 2,904
     - 226, 147
     - fail
   * - ``base``
     - the third pass's 1_synth.v
     - 1,469 of 8,172
     - 66 of 2,904
     - 228, 149
     - fail (1,272 s)
   * - ``v2``
     - every flop renamed with autoname's suffix (``_sg13g2_dfrbpq_1_Q``)
     - 1,464 of 8,183
     - 66 of 2,904
     - 216, 137
     - fail (1,060 s)
   * - ``v1``
     - ``rename -wire`` on every flop, Yosys's form
     - none of 8,378
     - none
     -
     - pass (462 s)
   * - ``v3``
     - as ``v2``, with no state machine extracted
     - none of 8,388
     - none
     -
     - pass (542 s)
   * - ``v4``
     - ``rename -wire`` on the set flops alone
     - none of 8,378
     - none
     -
     - pass (352 s), 30,951 cells and 649,889 um2
   * - ``v5``
     - committed flow/synth.tcl
     - none of 8,378
     - none
     -
     - pass (353 s)

Run ``v2`` shows that the check does not read autoname's suffix off an
instance name. It lists ``u_core.link_reset_busy_sg13g2_dfrbpq_1_Q`` as a
netlist register with no partner. Run ``v3`` changes the logic and only shows
that the recoded machines were the ones left unpaired. It is not proposed.

On the ``v5`` netlist, crossings passes 20 of 20 items with the same 15,029
crossings as the third pass's netlist, both unplaced. Five first synchronizer
stages (``u_request_sync``, ``u_hin_ack_sync``, ``u_hout_ack_sync``,
``u_drop_sync``, ``u_flush_sync``) now carry their names, so the scan
stitcher's ``*.stage1*`` pattern sees them for the first time.

The power and ir error
----------------------

``signoff run signoff/spfi_chip.toml -D result=`` on the third pass's flow
folder ``--only power`` with signoff 1.6d fails again, after 82 s:

.. code-block:: text

   error run: the bench does not build: %Error: .../activity/flat.sv:60198:16: Wire inputs its own output, creating circular logic (wire x=x)

The tool builds its model of ``sg13g2_IOPadAnalog`` from the kit's Liberty,
where the ``pad`` pin has the function ``(pad)``, so activity/models.sv holds
``assign pad = pad;``. It then flattens the final netlist into flat.sv. Where
``pad`` is a top-level port the line reads ``assign \phy_rxn [3] = n_so55;``,
which Verilator accepts. The four analog supply pads have their ``pad`` pins
on the internal nets VDDA and VSSA, which the floorplan connects to the PHY
and to the bond pads, and there the line becomes:

.. code-block:: text

   assign n_so589 = n_so589;  // u_pad_phy_vdda_0
   assign n_so590 = n_so590;  // u_pad_phy_vssa_0

Verilator 5.046 stops on a self-assignment of one net as an error, which
``-Wno-UNOPTFLAT`` does not cover. A two-line file shows it: the same loop
through a module's port passes ``verilator --lint-only``, and the flattened
line fails with this message.

Nothing on the project's side removes it without weakening the design. VDDA
and VSSA as chip ports would add ports that the RTL does not have, and both
rtl and equiv compare port bits. Leaving the pad pins unconnected in the
netlist would drop the supply connection that LVS checks. A ``[sim]`` model of
the pad would replace the kit's cell, which the help allows only for delay
lines, oscillators and own cells. The loop is therefore the tool's, and power,
ir and gatesim of the final netlist stay open with a reason that starts
``tool:``. The project's IR check at the PHY reads sign-off's IR output, so it
cannot run either.

Placement with the new names
----------------------------

The flow is otherwise untouched, but the new names change the placement.
``make -C flow place`` at six threads on one CPU reproduces the third pass's
placement exactly from its own netlist (the same DEF, 13 estimated global-route
overflows). From the committed synthesis it gives another placement, with 461
estimated overflows (Metal2 155, Metal3 11, Metal4 294, Metal5 1), the same at
one thread. Every stage ran without failure, the floorplan check passed on the
placed database (eight chains of 1,022 flops, 49.0% utilization at placement),
and the rtl check and equiv pass on it too, scan flops included (588 s and
31 s). Only names differ from the third pass's netlist, which has the same
cells and which equiv proves equal, so it is the names that move the placement.
The clock tree and global route stages (``make -C flow grt``, six threads on
one CPU) then ran without failure:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - clk_core setup WNS (flow's estimate)
     - design area
   * - third pass
     - none
     - -0.04 ns
     - 2,658,397 um2
   * - committed synthesis
     - none
     - -0.06 ns
     - 2,658,956 um2

What was not run
----------------

The third pass's database keeps its old names, so its rtl check still fails
until the flow runs again from this synthesis. The new synthesis went through global
route only, so detailed routing, the ECO stage and the rtl check on a routed
database were not run. Power, ir and gatesim did not run.
