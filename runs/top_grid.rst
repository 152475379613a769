Top grid: lost rail vias and the bump table
===========================================

Run top-8 dropped 195 mV on VDD at sign-off in the row along the spine's north edge, and the grid-only check (ir-split-2) read 308 mV in the same row. This run traced the cause on the database of top-8, mended it in the floorplan's grid, and replaced the sign-off feed points, which had been left from an older outline, by a bump table that the floorplan, ``make ir-split`` and sign-off share.

Cause
-----

The floorplan log of top-8 holds 108 warnings of one kind, all for VDD:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (92.8320 um, 161.1850 um) for VDD
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (92.8320 um, 129.3350 um) for VDD
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (11.8320 um, 282.1570 um) for VDD

Counting the M2 to M3 vias on each rail of ``02_floorplan.odb`` shows 121 on every rail of the spine and the edge bands, but only 16 on the VDD rails at y = 129.33 and 161.19 um, the outer rails of the spine's south and north rows, and 84 on those at y = 8.37 and 282.15 um at the die edges. The 16 vias lie in the three channels and the east region, so each of those two rails was fed from up to 140 um away along M1 and M2.

The die height is snapped to 290.52 um, so the spine's centre is at 145.26 um and the north slices start at 162.26 um, with their 1 um halo at 161.26 um. Rows are cut back to the halo, and the last rail below it is the VDD rail at 161.19 um, 0.07 um short of the halo. pdngen kept the core grid's M5 straps out of the full halo, so they ended at 161.208 um, while the V4 cut of that rail reaches 161.213 um. The via stack did not fit and was removed at every strap. The spine is mirrored about its centre, so the rail at 129.33 um lost its vias in the same way. At the 30 um spine of ir-split-1 the same arithmetic puts the last rail 0.23 um short of the halo, which leaves room for the via.

Fix
---

The slices' macro grid now keeps the halo less one row (0.73 um) clear instead of the whole halo. The M5 straps then reach past the outer rail of the rows beside a slice for any phase of the rows. After the change the floorplan gives no PDN-0195, every rail of the spine and the edge bands has 121 vias, and one new warning remains, a single M5 to M6 via at the north-east corner of ``u_slice3``:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M6 at (600.2680, 281.8620) - (600.3000, 281.9840) on VSS

Bump table
----------

``python3 scripts/bumps.py`` writes ``flow/quarry_mce/bumps.tcl`` and the feed points in ``signoff/quarry_mce.toml`` from the outlines in the two setup files. On 650.052 x 290.52 um it gives 39 VDD pads in rows at y = 45.26, 145.26 and 245.26 um and 26 VSS pads at y = 95.26 and 195.26 um, with 234 VDD and 156 VSS feed points. Every slice sees three VSS pads 33 um from its spine edge and three VDD pads 83 um from it. The old feed points lay on the right M9 straps but 15.1 um south of each pad row.

The first table kept the old M8 scheme, which cleared VDD but left VSS in the spine over the limit. Two changes to the straps followed, each measured by the grid-only check on the routed top of top-8 with its grid rebuilt. A strap of the other rail now flanks each pad row on M8, which gives the spine four VSS straps, and M9 has a pair of both rails at each quarter pitch between the pad columns. The old M8 scheme also put its quarter-pitch pairs only north of the lowest pad row, so the south slices saw another grid than the north ones. The table is now mirrored about the spine.

Results
-------

Grid-only check (``scripts/ir_split.sh``) on ``06_route.odb`` of top-8 at 1.25 times the virus estimate, with the slice at 42.17 mW, the top's logic at 33.26 mW and the limit at 15.75 mV. The first row repeats ir-split-2.

=================================================== ============ ============ ========================
Grid                                                VDD (mV)     VSS (mV)     Cells over the limit
=================================================== ============ ============ ========================
top-8 as built                                      308.0        16.6         667 VDD, 239 VSS
grid halo and bump table, old M8 scheme             12.0         16.2         38 VSS
other rail flanking each pad row                    11.9         15.7         none
M9 pairs between the pad columns                    11.4         14.4         none
=================================================== ============ ============ ========================

Sign-off (``signoff run signoff/quarry_mce.toml --only power,ir``) on ``06_final.odb`` of top-8 with the last grid rebuilt in place, at 372.36 mW of virus power and a limit of 12.6 mV:

.. code-block:: text

   fail drop/VDD: 3.8816 % (at most 2), 24.5 mV at u_slice7 (529.995, 70.136)
   fail drop/VSS: 4.1513 % (at most 2), 26.2 mV at u_slice4 (79.995, 70.52)

=============================== ============ ============ ============ ============
Worst drop (mV)                 VDD before   VDD after    VSS before   VSS after
=============================== ============ ============ ============ ============
slice supply pins               34.1         24.5         34.0         26.2
top cells, anywhere             195.2        13.4         29.2         19.9
top cells in the spine          195.2        9.1          19.1         14.7
=============================== ============ ============ ============ ============

The worst points are now the slices' pins. The voltage file gives each slice one point for each net, on its middle column (x = 80, 230, 380 and 530 um), which is where the solver ties a macro's current, at the centre of each pin shape (see ``runs/ir_split.rst``, Model of the slices). The drop of the top's own cells peaks at the same four columns, both in the spine and in the edge bands, where VSS reaches 19.9 mV at a filler below ``u_slice4``. The grid-only check spreads each slice's current along its pins and reads 5.4 to 6.6 mV at the slices. Part of the sign-off figure therefore follows from where sign-off puts the slices' current, not from the top's grid.

Floorplan and placement with the new grid
-----------------------------------------

The top was then taken through floorplan, global placement and placement in its own build folder with two threads, on the synthesis of top-8 and the slice views of slice-6. The floorplan gave the one PDN-0110 above and no PDN-0195, and placement ended as that of top-8:

.. code-block:: text

   stage 04_place: worst setup slack -32.0 ps, tns -32.0 ps, utilization 0.083, 36252 cells, 1.0% SLVT

The grid-only check on this ``04_place.odb``, at the same slice power and with the top's logic at 26.93 mW, passes both rails:

.. code-block:: text

   ok   VDD worst drop 10.40 mV, 1.65% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   ok   VSS worst drop 15.70 mV, 2.49% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

The worst VSS cells are the clock gates of the skid buffers of drain node 5 and drain stage 3, which drive their registers without a clock tree at this stage, so part of their drop is local. The first pass on the placed top with a 30 um spine (ir-split-1) read 10.9 and 17.5 mV.

Not done
--------

- The rebuilt grid was put on the routed database of top-8 without rerouting, so the new vias and straps were not checked against its signal wires (no DRC, LVS or routing check).
- The top with the new floorplan was not taken past placement, so no sign-off run stands on a database built from it.
- The top's IR share still fails at sign-off on both rails. VSS in the spine (14.7 mV) is over the 12.6 mV share as well, though it peaks at the slices' pin columns. Whether the rest closes once sign-off draws the slices' current along their pins, or needs more of the top's grid, is open.
- The VSS margin of the grid-only check on the placed top is 0.05 mV, before the clock tree spreads the clock gates' load.
