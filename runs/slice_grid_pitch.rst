Slice core straps at half pitch (slice-11)
==========================================

The map pairs of commit 3850169 took the drop beside the map down, and the static solve on slice-10 then put the worst drop in the north band and in column A. This run measured both grids on a fresh placement and changed the core grid's M5 pitch.

Cause
-----

A static solve with OpenROAD's ``analyze_power_grid`` on the tree stage of the committed flow (``05_cts.odb``, TT, inputs at an activity of 0.3, 49.6 mW, sources over the M6 straps) put the worst VDD drop at x 82.6 to 84.1 um, y 95.3 to 100.7 um. Those are the west ends of column B's rows, against bank 2's halo. The core grid's M5 strap at x 81.84 falls inside that halo and is removed over the bank's height, so the rails reach their first strap at x 87.24, 4.6 um from their ends. The column A clock buffers named in the earlier solve stand at the same kind of row end against bank 0 and bank 1.

A pair at every row end beside a macro, as beside the map, would have needed one per halo edge and per band. The core's own M5 pairs were set to 2.7 um instead (``core_strap_m5_pitch``), which brings every rail end within 2.7 um of a strap and halves the rail length between straps everywhere. The banks' and the map's macro grids keep their pitch.

Results
-------

Both databases were made by the flow's stage scripts from the same synthesized netlist, the second with the new pitch in a separate build. The solve is not sign-off's, so its figures compare the two grids with each other only.

=================================== ===================== =====================
Figure                              M5 at 5.4 um          M5 at 2.7 um
=================================== ===================== =====================
Worst VDD drop, tree stage          4.60 mV (0.66%)       1.91 mV (0.27%)
Worst VSS drop, tree stage          4.52 mV (0.65%)       1.78 mV (0.25%)
Worst VDD place                     x 82.6, y 95.3        x 82.9, y 103.4
Global route overflow               0                     0
Setup / hold at SS, global route    1.5 / 22.2 ps         5.9 / 24.0 ps
core_clk skew at SS, global route   60.4 ps               30.7 ps
=================================== ===================== =====================

The run with the old pitch was stopped in detailed routing, and the slice was built again from the floorplan with the new pitch. Sign-off's IR check on the routed slice gives the figure of record.
