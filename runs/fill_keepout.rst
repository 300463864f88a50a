Fill density and the PHY pin overhang
=====================================

Two open items of the third pass (runs/pass3_vc9.rst) were worked on a copy of
its ECO database and GDS: the density rules of the kit, which the second pass's
DRC failed, and the route that leaves the PHY's ``txn[1]`` pin 0.02 um outside
the pin and inside the PHY's outline. Everything below ran on one CPU, in a
build folder of its own, from the commits that add this record.

Fill
----

The kit's fill script fills Metal1 to TopMetal2 in squares of 1 um and of
3.5 to 4 um. Its Activ and GatPoly step does not end on a die this size, so the
flow left it out. The kit's density deck (``run_drc.py --density_only``) on the
third pass's GDS, filled that way, reads:

.. code-block:: text

   Activ      Density % = 31.40%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 13.99%  [Min = 15.00%]
   Metal2     Density % = 34.91%  [Min = 35.00%,  Max = 60.00%]

and 54 window items below 25% (Activ 6, Metal1 11, Metal2 13, Metal3 9,
Metal4 6, Metal5 8). The metal windows lie over the logic, where the wires and
the cells' rails leave gaps narrower than the kit's 3.5 um squares and the
1 um squares on a 2.5 um pitch cover only 16% of them.

flow/fill.py now fills Activ, GatPoly and Metal1 to Metal5 in 500 um tiles, as
plain boxes of the top cell, and the kit's script keeps TopMetal1 and TopMetal2.
In each tile the free area is found first and then filled with whole sites,
the largest first, each polygon of the free area on its own origin (KLayout's
``fill_region``).

* Front end. The free area lies inside the seal ring, 1.5 um outside every cell
  that holds a device layer (its bounding box, so every rule of the kit's
  Activ and GatPoly filler tables to the cell's own layers is met) and outside
  the PHY's 30 um keep-out and its no-fill layers. A 10 x 5 um site holds a
  4.8 x 4.4 um Activ square and a 3.7 x 4.1 um GatPoly square that do not
  touch. The strips left over take 4.4 um Activ squares. Nearly all of this
  lies in the ring between the seal ring and the pads and in the band between
  the pads and the core, because the rows are full of cells.
* Metals. The free area keeps 0.42 um from drawn metal of the same layer, pins
  and obstructions included, and stays off the no-fill layers, so no fill lies
  over the PHY. Squares of 3.8 um on a 5 um pitch come first, then 1.4 um
  squares on 2 um and 1.06 um squares on 1.5 um in what is left. The small ones
  fit between the rails of filler cells, where the kit's squares did not.
  Within 100 um of the PHY the first squares are 4.4 um, because an 800 um
  window there is up to half the PHY's empty abstract.

Results
-------

The kit's density deck (``run_drc.py --density_only``, one thread, 38 minutes)
ran on the third pass's ECO GDS as the flow made it (before) and on the GDS
that the flow's GDS stage made, with this fill, from the re-routed database of
the next section (after). The fill step took 310 s there.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - before
     - after
   * - Activ, whole die (AFil.g, AFil.g1)
     - 35 to 55%
     - 31.40%
     - 36.30%
   * - GatPoly, whole die (GFil.g)
     - at least 15%
     - 13.99%
     - 17.31%
   * - Metal1 to Metal5, whole die (M1.j to M5.k)
     - 35 to 60%
     - 34.91 to 43.78% (Metal2 under)
     - 43.53 to 55.62%
   * - TopMetal1 and TopMetal2, whole die
     - 25 to 70%
     - 50.90%, 45.74%
     - the same
   * - Metal1 to Metal5 in 800 um windows (MnFil.h, MnFil.k)
     - 25 to 75%
     - 47 windows under 25%, lowest 12.3%
     - none out of range
   * - Activ in 800 um windows (AFil.g2, AFil.g3)
     - 25 to 65%
     - 6 windows under 25%, lowest 13.6%
     - 5 windows under 25%, lowest 15.7%

After the fill the deck reports only AFil.g2, in the five windows that take in
the PHY:

.. list-table::
   :header-rows: 1

   * - window (um)
     - Activ
     - PHY's share of the window
     - Activ the PHY's area would need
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

The rest of these windows is the pad ring, the PHY's keep-out and a few rows
of cells, and even Activ fill in the keep-out would bring the worst window to
about 18%. The PHY's abstract draws no Activ and marks its whole area no-fill,
so these windows stand for the PHY's own layout, which the abstract leaves
out. They pass once the PHY's layout holds at least 21% Activ over its area,
a figure that the integration notes must give the PHY's team. The kit's
filler tables (activfiller, gatpolyfiller, metalnfiller of the main deck, run
alone on the same GDS in 800 s) found no marker, and every fill box lies on the
5 nm grid.

PHY pin overhang
----------------

The route of ``phy_txn_core[1]`` leaves the pin upward on Metal4 at x =
3748.32 um, a track of the 0.48 um grid. The pin, as the PHY views drew it,
spans 394 to 396 um of the PHY's x (3748.24 to 3750.24 um on the die), 2 um
about its centre at 395 um. The first track inside it lies 0.08 um from its
edge, so a 0.2 um wire there hangs 0.02 um past the pin, over the PHY's
outline. The router allows this, because the obstruction keeps 0.24 um clear
of every pin and the wire still touches the pin. Every north pin had a track
within 0.1 um of an edge, and so did some east pins on the 0.42 um grid.

scripts/gen_phy_views.py now draws each pad-side pin of the PHY over five
tracks of its own layer's grid, with its edges halfway between tracks
(2.4 um wide on Metal4, 2.1 um on Metal5). The floorplan places the PHY's
origin on the grid, so a wire or via of up to 0.48 um on any track that touches
a pin lies wholly on it. The core-side pins were already centred on tracks and
are unchanged, and so are the Liberty views.

On a copy of the third pass's database, the new LEF was read under another
macro name and swapped in for the PHY, the 18 pad nets of the PHY were
unrouted, and global and detailed routing ran again (the router made one
iteration over the whole design and ended with no markers). The route of
``phy_txn_core[1]`` came back on the same track, now 0.14 um inside the pin's
edge. The DEF, read again with the new LEF under the PHY's own name, gave the
database and, through the flow's GDS stage with the new fill, the GDS of the
checks below.

The project's own checks ran on that database and GDS (``make -f
scripts/checks.mk keepout floorplan-final``, VC_COUNT 9):

.. code-block:: text

   ok   signal wires           0 of 48307 routed signal nets over u_phy off its pins
   keepout: PASS on build/reroute/7_eco.odb
   keepout_gds: PASS, no metal over serdes_phy off its pins in build/reroute/7_eco.gds
   ok   keep-out wires               0 wires or straps over u_phy beyond its pins
   Floorplan check passed, 0 open, on build/reroute/7_eco.odb

On the third pass both failed on ``phy_txn_core[1] Metal4 at 3748.22
1776.08`` (runs/pass3_vc9.rst). The next full pass reads the new views from
synthesis on, since they are an input of every stage.

Sign-off ``signoff run signoff/spfi_chip.toml -D result=build/reroute -j 1 --only drc``
started at 08:19 on the re-routed and filled result, on one CPU shared with
the density deck. By 09:36 it had finished its wells part (no marker, 9
minutes), its density part (the five AFil.g2 windows above, 20 minutes) and
its front-end part (no marker across the activ, activfiller, cont, gatpoly,
gatpolyfiller and further front-end tables, 28 minutes), and it was in the
extra rules, with the back-end part not started. It was stopped there, so it
gave no verdict.
------------

``signoff run signoff/spfi_chip.toml -D result=build/reroute -j 1 --only drc``
started at 08:19 on the re-routed and filled result, on one CPU shared with
the density deck. By 09:36 it had finished its wells part (no marker, 9
minutes), its density part (the five AFil.g2 windows above, 20 minutes) and
its front-end part (no marker across the activ, activfiller, cont, gatpoly,
gatpolyfiller and further front-end tables, 28 minutes), and it was in the
extra rules, with the back-end part not started. It was stopped there, so it
gave no verdict.

Not run or unchecked
--------------------

The back-end part and the extra rules of the sign-off DRC did not finish, so
the main deck's metal rules were seen on the fill only through the kit's
metalnfiller table. LVS was not run on the filled GDS. The re-route swapped
the PHY's master on a copy of the database and read the result back from DEF,
so its timing and parasitics were not looked at. The Activ windows over the
PHY stay open until the PHY's own layout replaces the abstract.
