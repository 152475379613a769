Slice second pass: clock trees by column and a denser grid at the macro edges
=============================================================================

Run slice-7 took the two fixes that slice-6's sign-off called for (``runs/slice_first_signoff.rst``) into one build of ``quarry_slice`` from its RTL, in a build folder of its own, so that the top's first pass kept the slice of slice-6. Each fix had first been tried alone on a scratch copy. The run stopped in global routing, and neither fix is in the committed flow.

Clock trees by column
---------------------

Tried alone through global routing on the placement of slice-6. The clock root is split in the south band into one net for column A and one for column B, and every sink, clock gate pins included, goes to the net of its own side of the clock pin. The tree builder is given those two nets and every clock gate's output net (``-clk_nets``), each memory hangs on a leaf of its own column, and every free and gated branch is then delayed to the latest branch at the start, as the top's script does for its columns. The ``hold_a_data`` and ``hold_b_data`` registers and their gates are held in 8 x 30 um regions beside their own column's bank pins. Three clock gates (``u_bank_buffer``'s drain and skid gates) have registers in both columns and get a copy on the same enable for the other column.

==================================== ============== ==============
Figure after global routing          slice-6        trial
==================================== ============== ==============
SS setup / hold (ps)                 -7.0 / 19.8    +5.5 / 20.7
FF hold (ps)                         2.5            10.0
Insertion delay, SS (ps)             349.9          408.4
Register skew, SS / FF (ps)          126.3 / 98.1   41.5 / 36.0
Port registers over 50 ps            22             0
Clock pins over 60 ps of slew        63             0
Clock nets across the banks          24             2, both in the south band
==================================== ============== ==============

The insertion delay rises by 58 ps, because the free registers are delayed up to the gated branches. Whether the copied clock gates pass equivalence was not checked.

Grid at the macro edges
-----------------------

Tried alone as a static solve on slice-6's routed database with the grid rebuilt (no routing, no DRC). The hot spots of slice-6 have four causes, each confirmed by leaving its fix out:

- The top rail of the south band (y 22.14) lies just under the bank halo, and the straps below the banks stop at 21.89 um, so 43 um of 0.018 um rail between x 44 and 87 has no via: about 1.2 kOhm carrying 48 uA, 7.3 mV by estimate against 7.68 mV measured.
- The periodic M5 strap at x 81.97 falls inside bank 2's halo and is dropped, so the rails of column B's west edge hang 4.8 um off one strap (5.3 mV by estimate, 5.97 mV measured). Column A's west edge and both sides of the map have the same kind of gap.
- The last M6 pair lies 3.3 um below the core's top edge, under the busy north band.
- The map draws 5.5 mW from half a bank's width and had two strap pairs.

The fix is a grid halo of 1 um on the banks' south side (the placement halo stays 2 um), one M5 pair just outside each of the four halo edges, one more M6 pair at the top edge, and the map's M5 straps at 1.35 um. The solve then read 2.13 mV worst on VDD and 2.19 mV on VSS, against 5.97 and 7.68 mV, with no point over the 2.52 mV share. It was made at the 27.7 mW of the instances' own power (the sign-off's per-instance report), which reproduced the sign-off's worst points exactly. OpenROAD's own ``analyze_power_grid`` in this build read 25 to 50 times the sign-off's drop on the same network, so the solve was made on the network that ``write_pg_spice`` wrote.

Both together
-------------

With both changes the slice placed at +59.7 ps and built its tree at 31.0 ps of skew (SS), 368 ps of insertion delay, -2.7 ps setup (a clock gate enable) and 5.6 ps of FF hold. Global routing converged to no overflow only after 11 extra iterations, setup repair left -8.1 ps, and after 88 hold buffers the incremental global route stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 88 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The new grid takes about 1,760 more via stacks from M2 to M5, each with landing pads on M3 and M4, and four full-height M5 pairs where slice-6 had routed signal wires, in a slice whose global routing was already marginal (eight extra iterations in slice-5). The grid fix needs its via stacks limited to the rows that need them before it can go in with the clock fix.

Clock trees with a smaller grid change
--------------------------------------

Run slice-8 kept the clock trees by column and the hold regions, and took from the grid change only the parts that add no full-height straps: the banks' 1 um grid halo on the south side, the M6 pair at the top edge and the map's straps at 1.35 um. Global routing then finished with no overflow, and detailed routing with no violations:

.. code-block:: text

   stage 06_groute: SS setup -3.2 hold 19.1 ps, FF setup 195.3 hold 10.0 ps, core_clk ss latency 403.1 skew 36.2 ps
   stage: detailed route violations 0
   stage: routed: SS setup -1.5 hold 20.4 ps, FF hold 5.3 ps

The clock trees held their skew through routing (41.0 ps at SS after the ECO's extraction, against 130.1 ps in slice-6). The ECO's reroute of its 172 changed nets then stopped on a pin without an access point, on a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coalescer.pending_header\[4\]_reg/SE does not have access point
   stage: detailed route stopped: DRT-1231
   stage: detailed route violations 266

The ECO's fallback, which destroys every signal wire and routes again on the kept guides, ended with 266 violations, and the stage failed its check. The session's time did not allow another build, so slice-6 remains the slice of record, and neither fix is in the committed flow. The next build should take the clock trees by column with the south halo, and the ECO should destroy only the wires of the nets at the pins that the router names, as the first fallback, before it routes every net again.

