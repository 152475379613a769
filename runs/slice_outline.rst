Slice outline at 56%
====================

``quarry_slice`` was built on the goal outline, 140 x 106.92 um (14,971 um2, the last two-row multiple under 15,000 um2), with the flow of commit 488ee47: clock trees by column, hold regions and the mended grid. Each build ran the stage scripts from floorplan through the clock tree and global routing in a scratch build folder, on the synthesized netlist of the frozen RTL (the same ``synth.v`` as the slice's build), with four threads, or two when two builds shared the machine. Every figure below is from those builds.

Diagnosis
---------

The first build changed only ``die_height``. The banks stand 84 um tall with 2 um halos, so the core's 105.84 um left 8.09 um clear for the north band and 9.75 um for the south band. Global routing ended with overflow after its 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              222305        107337           48.28%             3 /  1 / 3056
   M3              310044        163802           52.83%             1 /  1 / 43
   M4              239206         86194           36.03%             4 /  0 / 299
   M5              227517         41078           18.05%             1 /  1 /  8
   Total           999072        398411           39.88%             9 /  3 / 3406

The congestion report puts 3,167 of the 3,406 over banks 1 and 2, on 54 nets that the router laid straight across the banks, each over about 59 gcells. The bands themselves show little: 126 in the south band and its halo between the columns, 53 in column A, none in the north band.

Every net whose route guides cross the line between banks 1 and 2 was counted by band and by the unit of the register that drives it (through buffers and inverters). Tracks are those across the band's height at that line, the rails taken out. M5 runs vertically and M6 is the grid, so M2 and M4 carry every crossing, and global routing holds back 25% of both.

=================== ================= ==================
Figure              North band        South band
=================== ================= ==================
Clear height        8.09 um           9.75 um
M2 tracks           209               216 (253 less 37 rails)
M4 tracks           168               204
With the halo strip 471               513
Usable (75%)        353               385
Nets across         280               371, and 55 over the banks
=================== ================= ==================

=============== ============ ============ ======================================================
Unit            North band   South band   Largest group
=============== ============ ============ ======================================================
u_coalescer     163                       ``half_data`` to both columns, 140 nets
u_descriptors   1            213          ``entries`` (111) and their read multiplexers (90)
u_registers     3            118          ``descriptor_write_data`` (48), read and status logic
u_bank_buffer   40           32           bank control, ``drain_header`` (19)
u_bist          26           3            pattern and address to the bank multiplexers
u_requester     24                        response store to the coalescer
u_walker        12                        ``page_header``
Other           11           4
=============== ============ ============ ======================================================

The 55 nets over the banks were mostly the descriptor table's (28), the bank buffer's (13) and the register window's (7).

The north band carried its load with room to spare. The south band did not, because it held logic that sat between the columns. The configuration ports stood under banks 1 and 2, so the register window and the descriptor table's write registers were placed there, and the table's 696 entry registers spread from x 37 to 105 along the band towards the walker in column B. The drain registers were not the cause, since each half already stood in its own column. Utilization after placement:

============================== ========== ==========
Area                           Row area   Used
============================== ========== ==========
North band, west of bank 1     356 um2    58.6%
North band, east of bank 2     452 um2    37.3%
South band, west of bank 1     434 um2    35.4%
South band, under banks 1, 2   364 um2    59.8%
South band, east of bank 2     554 um2    35.8%
Column A                       2,272 um2  55.4%
Column B                       2,890 um2  52.3%
============================== ========== ==========

Attempts
--------

Each attempt was judged at global routing.

Descriptor table fenced in column B. The table's registers and every unnamed cell whose inputs all come from the table, or whose loads all lie in it (3,496 cells), were held in a region at column B's south end, beside the walker. The ports stayed where they were. The register window stayed under banks 1 and 2 beside them, so its nets to the table now crossed the south band (137 nets), and the dense region added congestion of its own. Global routing overflowed by 8,058 (M2 5,783, M3 977, M4 1,241, M5 57), 7,182 of it over the banks. Fences per column for the drain registers were not tried, because those registers already stood in their columns.

Ports by column and no rows between the columns. The south ports were grouped by the column whose logic they serve: the drain's low half and its sideband under column A, and every configuration, status, capture, BIST and scan port under column B beside the drain's high half. The clock pin stayed in the middle. The south band's rows under banks 1 and 2 were cut, as the north band's already were. Global routing converged with no overflow after 7 extra iterations, and 270 nets crossed in the north band against 196 in the south.

The same with the bank row 2.7 um lower (``north_band_clear`` 10.8 um), so that the north band, now the busier one, has 10.78 um clear and the south band 7.06 um. Global routing again converged after 7 extra iterations, with 340 nets across the north band (448 usable tracks) and 178 across the south band (318). The tracker's cells spread further west in the wider north band, which raised its crossings from 61 to 104.

========================== ============== ============== ============== ==============
Figure                     Scripts as is  Table fenced   Ports, no rows Bank row lower
========================== ============== ============== ============== ==============
Placed utilization         48.6%          48.5%          48.5%          48.6%
Placed setup (ps)          +51.1          +56.7          +33.2          +39.2
After the tree, SS setup   +4.3           +15.4          +5.6           +5.6
Global route overflow      3,406          8,058          0              0
Wire length (um)           291,821        330,073        270,331        273,292
Nets across, north         280            245            270            340
Nets across, south         371            312            196            178
Nets over the banks        55             107            0              0
SS setup after repair (ps)                               -0.1           +3.6
SS / FF hold (ps)                                        18.5 / 10.0    22.9 / 10.0
Skew at SS (ps)                                          43.5           42.6
Utilization after repair                                 55.3%          55.7%
Cells                                                    30,413         30,707
========================== ============== ============== ============== ==============

The last one is now in the flow. Its band sizes are derived in the plan (Floorplan, Bands between the columns).

Detailed routing
----------------

The build with the lower bank row passed the entry limits of detailed routing and was routed in 75 minutes on four threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12583.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2141.
   [INFO DRT-0199]   Number of violations = 1847.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.       (stubborn tiles)
   stage: detailed route violations 0

The routed wire is 226,686 um long (M2 48,855, M3 83,020, M4 68,902, M5 25,907) with 336,552 vias, against 202,985 um and 327,465 vias on the 118.8 um outline (slice-5).

A wider line split in RTL
-------------------------

If the banks of column A held bits 63:0 of both words of a wide line and those of column B bits 127:64, each half line bit would go to one column only. Of the ``half_data`` nets that cross today (140 in the first build, 150 in the last, about half below bit 64), those of bits 63:0 would leave the bands: 75 from the north band in the first build, and 35 from the north and 37 from the south in the last. The bits 127:64 would still cross from the coalescer in column A. The coalescer cannot be split the same way, because it shifts 32- and 64-bit words down the half line. Its bits 63:0 take its bits 127:64, and its bits 127:64 take bits 63:0 of the response, so a split coalescer would bring back about as many crossings as it removed. The drain pins of bits 191:128 would also have to move under column A. This was not built.

Not run
-------

The ECO stage, the final stage and sign-off were not run, so there is no timing, slew or utilization from extracted wires yet. The IR drop of the new grid was not checked, and the south band's grid, which was mended for a top rail that ran between the columns, now has no rows there. The top level still assumes the 118.8 um slice.
