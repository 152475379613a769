Clock balance on global-route wires (top-9 diagnosis)
=====================================================

The top's ``core_clk`` tree runs from the east edge along the spine to four column taps. Each tap feeds the clock pins of its column's two slices and, through the column's own buffers, the column's registers. Both levels count their port budgets from the mean arrival at their own registers, so the slice pins must lead the top's registers by the mean latency of the slice's registers. The global route stage balances the tree again on global-route wires, because those are slower than the placement estimate and not alike in every branch.

Measured on top-9
-----------------

These figures were read from top-9's ``06_groute.odb`` in a fresh session, with SS, TT and FF loaded and parasitics from the global route. Arrivals are taken midway between early and late, as the port budgets count them. Port registers are those that a port other than a clock, reset or test port reaches through combinational cells. There are 296 of them, and 294 are reached from ``drain_ready``.

=============================== ================ ================ ================
Figure (ps)                     SS               TT               FF
=============================== ================ ================ ================
Registers, mean arrival         823.1            651.9            551.6
Registers about the mean        -39.5 to +66.9   -29.0 to +59.1   -24.7 to +57.3
Port registers about the mean   -31.3 to +1.4    -21.5 to +3.2    -16.0 to +4.0
Slice clock pins                462.5 to 470.8   379.6 to 393.9   327.8 to 347.5
Mean less slice pin             352.3 to 360.6   258.1 to 272.3   204.1 to 223.9
=============================== ================ ================ ================

The slice's registers have a mean latency of 275.6 ps at SS, so the slices ran 77 to 85 ps ahead of the top's registers. The tree script had put them 293 to 317 ps ahead after the tree, against the 306.7 ps midpoint of the view's clock tree paths. Global routing and the passes then raised the top's mean by 95 ps (728.7 to 823.1 ps) and the slice pins by only 35 to 55 ps, since the pins hang on the taps and no pass moved them.

``core_reset_reg`` sits 15.8 ps before the mean, and the drain output registers 5.1 ps before it on average, so the top's own registers on both worst paths are well placed in the tree.

The 581 leaf nets of the tree carry 494 leaf delay buffers, 139 from the tree script and 97, 203 and 55 from the three passes. None carries more than 22 registers. 44 leaves with 422 registers lie more than half a step (22.5 ps) after the mean. Every one of them is behind a clock gate of the drain stages and nodes (the 16 leaves of the ``u_drain_stage3`` skid gate lie +63 to +67 ps), apart from two local buffers, and none has a delay buffer of its own.

Why the mean rose and the spread stayed
---------------------------------------

The balance could only add. Its goal was the routed mean, early leaves were delayed up to it, and a late leaf could give back only a delay buffer right ahead of its own driver. The late leaves are whole gated branches that are late above their leaves, so the passes removed one buffer in all. Each pass therefore raised the early end of the spread, moved the mean with it, and left the late end where it was.

The delay that the passes added explains only part of the move in top-9. Counting 45 ps for every buffer over the registers it clocks gives the move that each pass should have made:

======== ============ ============= =============
Pass     Expected     Measured      Buffers added
======== ============ ============= =============
1        +7.7 ps      +31.6 ps      97
2        +16.4 ps     +53.5 ps      203
3        +4.5 ps      -40.0 ps      55
======== ============ ============= =============

The last measured move spans pass 3, the repairs and the final incremental route. Every pass places and routes the whole design again, so the trunk and the column buffers are timed on new wires each time. The same ``05_cts.odb`` read a mean of 772.2 ps after its first route at three threads on the final views of slice-10, where top-9 read 778.0 ps at eight threads on the views written before the ECO, and the spread differed by 6 to 11 ps at each end. Two runs at three threads read the same figures in every pass. In the trial below the passes moved the mean by close to the expected amount (+9.5 and +2.2 ps against +7.5 and +2.7 ps), so the larger moves of top-9 were not reproduced, and their cause was not isolated.

Changes
-------

- ``flow/quarry_mce/setup.tcl``: ``slice_clock_latency`` holds the slice registers' mean latency at SS (275.6 ps on slice-10), which the tree script and the routed balance both use. ``balance_clock_leaves`` works from both sides. A late leaf gives back its own delay buffers, and where it has none, the nearest ``clock_gate_delay`` or ``clock_free_delay`` buffer above it is removed once every leaf below that buffer is late on average. It also returns the move of the mean that its edits should make. ``balance_routed_clocks`` logs the slice pins with the mean, and ``balance_slice_clocks`` moves each column's slice pins by ``BUFx12`` steps (40 ps on routed wires) to the expected mean less the slice latency. Buffers are added or taken back at the slices' end of the column's slice net, so the column's registers keep their delay.
- ``flow/quarry_mce/clock.tcl``: the columns are balanced with ``slice_clock_latency`` in place of the view's midpoint, and the script stops if that latency lies outside the view's clock tree paths.

Trial
-----

The trial took top-9's ``05_cts.odb`` through the global route stage script at three threads on the final views of slice-10. The tree of ``05_cts.odb`` was built with the midpoint, so the slice latency reaches the layout here only through the routed balance. Each line is the reading at the start of a pass, at SS on global-route wires:

===== ============ ================ ================= =========== ================ ==============
Pass  Mean (ps)    Registers (ps)   Slice pins (ps)   Mean less   Leaf buffers     Slice buffers
===== ============ ================ ================= =========== ================ ==============
1     772.2        -43.8 to +62.8   411.6 to 436.4    496.6       108 added, 1 out 8 added
2     781.7        -47.8 to +71.5   493.4 to 513.6    506.1       50 added, 1 out  none
3     783.9        -28.9 to +58.9   501.5 to 518.5    508.3       21 added         none
===== ============ ================ ================= =========== ================ ==============

The mean moved by 11.7 ps over the three passes, against 85.1 ps in top-9, and the slice pins came within 10 ps of their goal after one pass. The late end of the spread is still made by the gated drain branches, since only two delay buffers above them could be removed.

The first run stopped on ``GRT-0116`` (congestion) in the incremental route after hold repair, and saved no database. It was run again with a copy of the stage script, kept outside the repository, whose last incremental route has ``-allow_congestion``. Its passes read the same figures as the first run. The stage ended as follows, and the saved database was then measured in a fresh session:

================================ ====================== ======================
Figure                           top-9                  trial
================================ ====================== ======================
Setup, SS / FF (ps)              -134.9 / 127.5         -33.8 / 130.0
Hold, SS / FF (ps)               14.3 / -4.6            -35.2 / -34.5
Mean, SS / TT / FF (ps)          823.1 / 651.9 / 551.6  778.6 / 615.1 / 519.0
Registers about the mean, SS     -39.5 to +66.9         -37.5 to +63.7
Port registers, SS (ps)          -31.3 to +1.4          -36.9 to -20.4
Port registers, FF (ps)          -16.0 to +4.0          -26.9 to -15.8
Mean less slice pin, SS (ps)     352.3 to 360.6         274.2 to 286.5
Cells                            44,384                 43,533
================================ ====================== ======================

``core_reset_reg`` to ``u_slice4/core_reset`` now passes with 16.4 ps. The figures in this section use the final views of slice-10, while top-9's stage ran on views written before the slice's ECO, which probably accounts for the difference between its -134.9 ps and the -87.7 ps that the final views give on its database. The stage's worst setup path is ``drain_ready`` into ``drain_data[139]_reg`` (-33.8 ps), and its input budget counts from ``u_drain_node1.skid_beat[16]_reg``. That register was nearest the mean when the stage read the SDC on the placement estimate of ``05_cts.odb``, but it lies in a late gated branch, and the path report clocks it at 868.1 ps on global-route wires, against a mean of 778.6 ps. The stage never reads the SDC again after the balance. Read again on the saved database, the SDC picks ``node_data[0]_reg`` at the routed mean, ``drain_ready`` passes with 5.5 ps, and the worst setup at SS becomes ``u_slice0/scan_out[0]`` to ``scan_out[0]`` (-22.0 ps), which lost the time that the slice pins gained.

Both hold misses at SS and FF are scan paths from ``node_data[1333]_reg`` and ``node_data[1334]_reg`` (column 3, main gate of ``u_drain_node5``, 726.0 ps) into the skid registers of ``u_drain_node2`` (column 2, 862.5 ps). Hold repair left them at -35.2 ps. They come from the late drain branches, which the balance could not pull in. The clock pins of the slices are driven by one ``BUFx12`` per column, with 120.8 ps of slew at ``u_slice4/core_clk`` at SS.

The worst paths
---------------

``core_reset_reg`` drives the reset pins of all eight slices from the east region. With the slices 77 to 85 ps early against their own registers it missed by 134.9 ps, and with the slice pins on the mean it passes by 16.4 ps, so the margin left is small and rests on the wire from the east region to the west columns. The lasting fix is a copy of ``core_reset`` for each column, each loaded from ``core_reset_root`` and placed at its column. The reset then still reaches every register one cycle after the synchronizer, and the long wire runs between two top registers with the whole cycle, instead of ending in a slice's input budget. Synthesis must be told to keep the four copies, since they have one input and would otherwise be merged. This is an RTL change of ``quarry_mce``.

``drain_ready`` reaches 294 registers through one mux level, and its budget of 550 ps counts from the mean. Those registers lie in a box of 99 x 63 um next to the port (x 527 to 626 um, the port at 650 um), and sit 21 to 37 ps before the mean at SS in the trial. After 30 ps of uncertainty the path has 420 ps for the buffer tree, the mux and the setup time. On top-9's database, with the SDC read again on global-route wires and the final views of slice-10, it still misses by 117.5 ps at ``drain_header[21]_reg``, where ``core_reset_reg`` to ``u_slice4/core_reset`` misses by 87.7 ps. In the trial, setup repair resized 587 cells, cloned 30 and inserted 50 buffers (top-9 resized 71 and inserted 7), the worst ``drain_ready`` path runs through some of its clones and buffers, and it passes by 5.5 ps from the routed mean. Top-9's repair most likely stalled on the reset paths, which it could not mend, but that was not checked. Placing the drain output registers and their mux as a tighter group at the port, with the tree built from repeaters inside it, would make this path independent of what the repair reaches.

Open
----

- The stage must read the SDC again after the routed balance, so that the repairs count the port budgets from a register at the routed mean. That belongs in ``flow/lib/run_groute.tcl`` and was not changed here.
- The late gated drain branches. They need their clock gate moved one buffer level up the tree, or the branch rebuilt with fewer levels, because they have no delay buffer to give back. The hold misses of the trial come from them.
- The slice pins' clock slew. The last ``BUFx12`` ahead of the two slices of a column should be a ``BUFx24``, as the taps are. TT was not measured.
- The final incremental route after hold repair stops on ``GRT-0116`` with the committed stage script.
- The tree script still places the slice pins at placement estimates with the midpoint of the view in ``05_cts.odb``. The change reaches the tree only when the clock tree stage is run again, which was not done.
- Detailed routing, the ECO, ``make clock-report`` and sign-off on this change.

The changes above were not committed. Their trial made hold worse at both corners and ended on ``GRT-0116`` with the committed stage script, so the flow of commit f60a394 stays as it is until they are taken further.
