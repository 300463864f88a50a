Fourth pass: every fix of the third pass's records, and a whole sign-off run
============================================================================

The flow of commit eb45bae (frozen RTL, nine VCs, frozen outline) ran from
synthesis to the final stage at four threads on CPUs 9 to 12, and the ECO
stage's two rounds on sign-off's extraction, the GDS with the project's fill
and the views at eight threads on CPUs 0 to 7. A whole ``signoff run
--record`` then ran on its ECO database with ``-j 14``; it wrote
runs/signoff.csv. The own checks were not run on this pass.

.. image:: ../doc/images/routed_pass4.png

The run ended ``SIGNOFF FAIL spfi_chip (not signed off): 23 passed; failed:
gatesim, routing, power, ir, drc, slack``. Electrical, clocks, crossings,
rtl, lvs, equiv and antenna pass.

.. list-table::
   :header-rows: 1

   * - check
     - first miss, as the tool prints it
   * - slack
     - ``hold/func/fast_1p32V_m40C: -0.027465 ns [...] write_enable [...] to
       [...] head_q[1] [...]/SCD`` (one scan input, also in shift and
       capture); ``output_setup/shift/slow_1p08V_125C: -0.51678 ns [...]
       clk_core to hout_clk`` (also capture). Setup in func is met.
   * - drc
     - ``AFil.g2``: 5 windows over the PHY's abstract; ``M5.b``: 5, ``TV1.a``:
       43 and ``TV1.b``: 127 markers where the 12-cut rail stacks meet the
       wider straps (for example at 2525.88 1621.57 and 1804.02 1671.14)
   * - routing
     - ``top_layer``, the bond pad ports (the tool's)
   * - power, ir, gatesim
     - the flattened analog supply pads (the tool's)

Not yet done on this pass: the project's own checks, and a cause for the
TopVia1 and Metal5 markers, which the limit on stack cuts in the power grid
brought in.
