Top grid IR drop at the virus estimate
======================================

The top's power grid must keep its static drop within 2.0% of 0.63 V at virus power, which is 2.5% (15.75 mV) at 1.25 times that power. The slices' own drop inside their M6 pins has a separate share. This run analyses the top's grid alone, fed from its bumps, with every slice drawn as a current at its M6 supply pins. The bench's virus activity and sign-off's power report do not exist yet, so every current is an estimate. ``make ir-split`` repeats the run and writes the two maps below.

Power estimate
--------------

Each slice's logic was taken from the timer's power on the placed slice (``build/quarry_slice/04_place.odb``) at SS, 0.63 V, with parasitics estimated from placement and a switching activity of 0.5 (duty 0.5) on every net that is not a clock. Each SRAM counts at its Liberty power at that activity or at its floor, whichever is higher. The top's own logic was taken in the same way from the placed top.

============================================ ============ =====================================
Item                                         Power (mW)   Basis
============================================ ============ =====================================
Slice logic                                  20.61        timer, activity 0.5
Bank macro (``fakeram_256x128``), each       4.00         floor (Liberty 2.88 to 2.90)
Map macro (``fakeregfile_128x64``)           5.56         Liberty, above the 1.5 mW floor
Slice total                                  42.17
Top logic                                    27.12        timer, activity 0.5
Die total at virus power                     364.5        8 slices and the top
Die total as analysed                        455.6        1.25 times
============================================ ============ =====================================

Grid and feed
-------------

The grid is the one in ``build/quarry_mce/04_place.odb``: M1 and M2 rails, M5 and M6 straps in the spine, channels and east region, M7 straps across the slices, M8 rows and M9 columns. The bumps are 16 um pads on the 50 um grid, in columns from x = 25 um and in rows from the spine's centre line (y = 130.14 um), with VDD on the centre row. That gives 39 VDD pads in rows at y = 30.14, 130.14 and 230.14 um and 26 VSS pads at y = 80.14 and 180.14 um. Each pad feeds every M9 node of its rail under its 16 um square, and the script fails if a pad has no M9 strap of its rail under it. The database has the two VSS edge straps on M8 along the south edge only (y = 1.84 and 5.84 um). Along the north edge the outermost M8 strap is VDD (y = 259.1 um) and the nearest VSS strap lies at y = 255.1 um. The 4,397 buffers added to the top after the floorplan (port buffers and repair buffers) have no supply net in the placed database, so the script connects them in its copy. The analysis then reports the 455.6 mW given to it. M8 and M9 have no resistance in the kit's LEF, so they were given 0.4 ohm a square, as sign-off uses. The analysis is OpenROAD's ``analyze_power_grid`` with a voltage source file for the pads.

Result
------

======== ================= ============ ============ =================================================
Rail     Worst drop (mV)   Of 0.63 V    Limit (mV)   Where
======== ================= ============ ============ =================================================
VDD      10.9              1.73%        15.75        spine, clock gate of drain stage 2 (x = 296 um)
VSS      17.5              2.78%        15.75        spine, clock gate of drain stage 3 (x = 458 um)
======== ================= ============ ============ =================================================

VDD passes with 4.9 mV to spare. VSS misses by 1.7 mV, and 22 cells in the spine lie over the limit, most of them beside the clock gates of drain nodes 1, 3 and 5 and drain stage 3. The slices' M6 pins see 2.8 to 5.2 mV on VDD and 4.5 to 6.4 mV on VSS, and the east region at most 4.3 and 6.0 mV. The spine is the weak place for VSS, because it lies on a VDD bump row and its VSS current comes from the rows 50 um to the north and south, through the M8 straps at the spine's edges and the M7 and M5 straps. The worst cells are clock gates that drive whole skid buffers without a clock tree, so part of their drop is local and will spread once the tree is built. Even so, VSS in the spine misses its share at this estimate. Unless the measured virus power comes out well below it, the spine's VSS straps need strengthening before the outline is frozen.

.. figure:: pictures/ir_split_vdd.png

   VDD drop at 1.25 times the virus estimate. Colour runs from 0 (dark blue) to the 15.75 mV limit (red), and magenta is over the limit. White squares are the VDD pads. Each slice is shown at the common voltage of its pins, and the strip at the bottom is the scale.

.. figure:: pictures/ir_split_vss.png

   VSS drop on the same scale, with the VSS pads.

Model of the slices
-------------------

The analysis ties a macro's current to the centre of each of its pin shapes. With the slice's LEF as it is, each slice's 53 mW entered at 20 points on its middle column and had to run along the M6 pins to the M7 straps. That first run gave 33.3 mV on VDD and 36.8 mV on VSS, nearly all of it at the slices, although a real slice draws its current over its whole area. For the run above, each slice was swapped in a copy of the database for a current sink with the same outline whose M6 supply pins are the slice's pins cut into 2.7 um pieces, so that the current enters the top's grid along the whole of every pin. The analysis still ties all pieces of one slice to one node, which treats the slice's own grid as ideal between its pins. The worst pin of a real slice therefore sees a little more than the figures given here.

Left out
--------

- The activity is an assumption, not the virus's. Both levels are placed but have no clock tree, so clock power is only that of the register clock pins.
- The slices' own drop, which has its own share and is measured by sign-off at the slice.
- Decap, the package and the bumps' own resistance.

Run ir-split-2 on the routed top
--------------------------------

``make ir-split`` was run again on the routed top of top-8 (``06_route.odb``, spine of 34 um) and the placed slice of slice-6, at the same activity:

.. code-block:: text

   FAIL VDD worst drop 308.00 mV, 48.89% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   FAIL VSS worst drop 16.60 mV, 2.63% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

The VDD drop sits in the row of cells along the spine's north edge, next to the north slices, from x 150 to 550 um (the pictures above are now those of this run), and the sign-off IR check of top-8 shows the same row (195 mV at its virus power). The grid analysis reports all VDD shapes connected, so the row is fed, but only from far away. It has not yet been traced which vias the row lost when the spine grew from 30 to 34 um.


Run ir-split-3 on top-11
------------------------

``scripts/ir_split.sh`` was run on the newest database of top-11 at the time, its clock tree stage (``05_cts.odb``), with the bump table and the grid halo of ``runs/top_grid.rst``, and the placed slice of slice-12:

.. code-block:: text

   virus estimate: slice 42.54 mW each, top logic 35.33 mW, total 375.6 mW, analysed at 1.25 times (469.6 mW)
   ok   VDD worst drop 8.74 mV, 1.39% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   ok   VSS worst drop 13.30 mV, 2.11% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

Both rails meet the split. The pictures in ``runs/pictures`` are still those of ir-split-2, and the run was not repeated on a routed top, whose repairs add cells but no grid.


Run ir-split-4 on top-12
------------------------

``make ir-split`` on the tree stage of top-12 (commit 3e065cb, ``05_cts.odb``) and the placed slice of slice-13:

.. code-block:: text

   virus estimate: slice 42.54 mW each, top logic 35.22 mW, total 375.5 mW, analysed at 1.25 times (469.4 mW)
   ok   VDD worst drop 8.05 mV, 1.28% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   ok   VSS worst drop 13.80 mV, 2.19% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

The pictures ``runs/pictures/ir_split_vdd.png`` and ``ir_split_vss.png`` are now those of this run.


Run ir-split-5 on top-12's final database
-----------------------------------------

``make ir-split`` on top-12's final stage (``06_final.odb``, commit 0e142c7), with the placed slice of slice-13:

.. code-block:: text

   virus estimate: slice 42.54 mW each, top logic 35.88 mW, total 376.2 mW, analysed at 1.25 times (470.2 mW)
   ok   VDD worst drop 7.97 mV, 1.27% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   ok   VSS worst drop 13.40 mV, 2.13% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

Both rails meet the split on the routed top, within 0.4 mV of ir-split-4 on its tree stage. The pictures ``runs/pictures/ir_split_vdd.png`` and ``ir_split_vss.png`` are now those of this run. Sign-off on the same database reads 4.14% and 4.10% at the slices' points and 2.44% at the top's own worst cell (``runs/top_fourth_pass.rst``), where each slice's current enters at one column; this check, which spreads it along the slice's pins, stands in for the top's IR item in ``signoff/pending``.

Run ir-split-6 on top-L's final database
----------------------------------------

``make ir-split`` on top-L's final stage (``06_final.odb``, commit 6ae4c7d), with the placed slice of slice-13:

.. code-block:: text

   virus estimate: slice 42.54 mW each, top logic 36.00 mW, total 376.3 mW, analysed at 1.25 times (470.4 mW)
   ok   VDD worst drop 7.97 mV, 1.27% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power
   ok   VSS worst drop 13.30 mV, 2.11% of 0.63 V, limit 15.75 mV (2.5%) at 1.25 times virus power

The grid is top-12's, and the ECO's chains and hold cells move the figures by 0.1 mV. The pictures ``runs/pictures/ir_split_vdd.png`` and ``ir_split_vss.png`` are now those of this run.
