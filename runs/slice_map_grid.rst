Slice grid beside the dirty map
===============================

Slice-10 missed its IR share at sign-off at the map's two clock buffers, ``clkbuf_memory3851`` and ``clkbuf_memory3852`` at (102.087, 89.1 to 89.37), which stand at the east end of column B's rows against the map's west halo. This record gives the cause and a grid change that was checked by a floorplan run and a static solve. Nothing was placed or routed with it.

Cause
-----

The map (104.402 to 112.762 um in x, 60.0 to 93.6 um in y) and its 2 um placement halo cut the rows of column B at x 102.384, and the rows of the channel to bank 3 start at x 114.804. The core grid's periodic M5 straps at x 103.4 and 114.2 fall into the map's grid halo and are removed over the map's height, and the map's own straps at 1.35 um pitch lie over the macro and meet no rail. Every rail beside the map therefore reaches M5 only at the last periodic strap of its row. The floorplan run of the committed grid reported no PDN-0195 or PDN-0110 warning, so no via was dropped. The rails there have simply never had a strap.

=================================== ======================== ========================
Rails beside the map (y 60 to 93.6)  West of the map           Channel east of the map
=================================== ======================== ========================
Rail rows (VDD, VSS)                63, 63                    63, 63
Via stacks to M5 per rail           3 (x 87.3, 92.7, 98.1)    1 (x 119.6 or 119.8)
Rail end past the last stack        4.10 um VDD, 4.29 um VSS  5.07 um VDD, 4.88 um VSS
=================================== ======================== ========================

The two clock buffers draw 11.9 uW each and share the VDD rail at y 89.37. Their current comes down from the M6 pair at y 87.7 through the stack at x 98.2 (37.1 uA) and then runs 3.9 um east along the 18 nm M1 and M2 rails. The solver's current file shows 25.8 uA on M2 and 15.7 uA on M1 just east of the stack, falling to almost nothing past x 102.1. The drop is 1.2 mV at the stack and 4.26 mV at the buffers, so about 3 mV is lost on the rail. The VSS rail at y 89.1 is the same: 34.0 uA through the stack at x 97.9, 1.35 mV there and 4.46 mV at ``clkbuf_memory3851``. The channel east of the map has the same gap (VSS 3.29 mV at ``clkload7``, 115.074, 86.94), and so have the rails of the map's south halo band west of the map (VSS 3.00 mV at ``clkbuf_leaf_15_clock_column_b_net_regs``, 101.628, 58.32).

Change
------

One M5 pair of the core grid is added at the row ends on each side of the map, 0.4 um from the map's halo (``map_pair_inset``). Its straps start at x 101.942 (VSS) and 102.134 (VDD) west of the map and at x 115.102 and 115.294 east of it, inside the rows, so that every rail beside the map gets one more stack to M5 through the core grid's own connects. M5 blockages above and below the map hold the pairs to the map's height and halo while ``pdngen`` runs, and are removed after it. The pairs run from y 58.03 to 95.33 and leave column B's M5 tracks elsewhere as they were. The blockage edges lie midway between two rails, because a rail on the very end of a strap loses its vias (PDN-0195, seen in a first try with the edge 0.05 um from a rail).

The change adds 140 VDD and 138 VSS stacks from M2 to M5 (2,373 to 2,513 and 2,392 to 2,530 in the slice) and four M5 straps of about 37 um. Every rail beside the map now has a stack within 0.6 um of its end. Of the map's 210 signal pins on M4, 68 lie on or beside a track that an M4 landing pad of the west pair crosses, so those wires must step to the next track before the halo. Whether the bus routes as before was not checked.

Static solve
------------

The solve used the sign-off's own IR script (its layer resistances, the M6 straps as the feed and the per-instance power of the sign-off run, 45.5 mW) on slice-10's final database, after the grid section of the floorplan script had rebuilt the grid. With the committed grid it reproduced the sign-off exactly, so the figures compare directly with the sign-off's.

=================================================== ================== ==================
Figure                                              Committed grid     With the pairs
=================================================== ================== ==================
Worst VDD drop of the slice                         4.26 mV (0.68%)    2.76 mV (0.44%)
Worst VSS drop of the slice                         4.46 mV (0.71%)    3.20 mV (0.51%)
Worst drop beside the map (x 95 to 122, y 55 to 97) 4.26 / 4.46 mV     1.43 / 1.68 mV
Map's clock buffers, VDD / VSS                      4.26 / 4.46 mV     1.04 / 1.01 mV
``clkload7`` VSS (east channel)                     3.29 mV            0.55 mV
Cell pins over the 2.52 mV share, VDD / VSS         73 / 104           39 / 21
=================================================== ================== ==================

The map is no longer the worst place in the slice. The rest of the drop lies outside the map's rows:

.. code-block:: text

   VDD 2.757 mV  u_tracker.notify_held_page[1]_reg  (83.349, 105.57)   north band, top row
   VDD 2.745 mV  clkbuf_0_u_requester.head_clock   (31.320, 52.11)    column A
   VDD 2.595 mV  clkbuf_1_1__f_clock_column_a_net_regs (19.926, 75.33) column A
   VSS 3.199 mV  place3415                          (90.504, 104.76)   north band
   VSS 3.048 mV  FILLER_386_1655                    (89.964, 104.76)   north band

Open
----

- The slice still misses its 0.4% share, at 0.44% (VDD) and 0.51% (VSS), now in the north band over column B's west end and at two clock buffers in column A. These places were not examined.
- The floorplan stage ran with the change (``make`` of ``02_floorplan.odb``, no PDN warnings), but placement, global and detailed routing and sign-off did not. The solve used slice-10's placement and power, not a placement made on the new grid.
- The M4 pads of the west pair on the map's buses and the M5 taken in the channel to bank 3 have not been seen by the router.
