Quarry-MCE design plan
======================

Quarry-MCE copies the modeled memories of the emulator's eight clusters into on-chip page buffers while the emulated design runs, and streams them to host DMA. Each cluster has one capture slice, ``quarry_slice``, a hardened partition that is placed eight times. The top level, ``quarry_mce``, holds the AXI4-Lite register block, the configuration bridge, the TAP, the capture controller with the freeze handshake, and the eight-way drain merge. The kit is ASAP7 and the target is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The sign-off levels are ``quarry_slice`` and ``quarry_mce``.

Ports, registers and the outcome of every request that can meet another are specified in the interface specification. This document gives the structure, the clocking, the floorplan and the derived sizes and margins.

Capture operation
-----------------

Software writes up to ``DESCRIPTOR_ENTRIES`` descriptors per slice (base page, page count, word width of 32, 64 or 128 bits) and starts a capture for a set of slices. Each slice then makes two passes over its descriptors.

In the live pass the walker visits every page of every descriptor. Before it reads the first page that a descriptor copies from a map word, it clears the dirty bits of exactly the pages that it will copy from that word. The requester reads each page on the cluster's spare port, on cycles that live accesses leave free. The coalescer packs the returned words behind a page header into 256-bit wide lines, and the bank buffer stores each page as a record and drains it to the top.

When the last live request of every enabled slice has been accepted at its cluster port, the top raises ``freeze_request``. The emulation clock controller stops the emulation clock and raises ``freeze_acknowledge``. Every notify of a live write reaches a cluster port no later than that edge. In the frozen pass the walker scans the dirty map over each descriptor's range, clears each set bit and recopies its page. The top then drops ``freeze_request`` and reports the capture done once every record has drained.

A live write to a page after its clear sets the page's dirty bit, whether it lands before, during or after the page's copy. The page is then copied again in the frozen pass, so the last copy of every page that the host receives equals the memory at freeze. A write between a clear and the page's copy costs a recopy but loses nothing.

Slice structure
---------------

=============================== ============================ =====================================================================
Unit                            Module                       Function
=============================== ============================ =====================================================================
Spare-port requester            ``quarry_spare_requester``   word read requests, response buffer with credits
Page walker                     ``quarry_page_walker``       live and frozen passes, clears, map scan
Descriptor table                ``quarry_descriptor_table``  ``DESCRIPTOR_ENTRIES`` descriptors, the sizing parameter
Slice registers                 ``quarry_slice_registers``   the slice's register window on the configuration bus
Dirty tracker                   ``quarry_dirty_tracker``     notify stream, pending-word queue, map writes, forwarding, map fill
Coalescer                       ``quarry_coalescer``         packs 32-, 64- and 128-bit words and the header into half lines
Bank buffer                     ``quarry_bank_buffer``       write and read scheduler of the four banks, drain output
BIST controller                 ``quarry_slice_bist``        march test of the four banks and the map
=============================== ============================ =====================================================================

Every macro is placed behind a wrapper that also carries its BIST port:

================= ========================== ====================== ==========================================================
Instance          Wrapper                    Macro                  Use
================= ========================== ====================== ==========================================================
``u_bank0``       ``quarry_sram_bank``       ``fakeram_256x128``    pair 0, bits 127:0 (column A)
``u_bank1``       ``quarry_sram_bank``       ``fakeram_256x128``    pair 1, bits 127:0 (column A)
``u_bank2``       ``quarry_sram_bank``       ``fakeram_256x128``    pair 0, bits 255:128 (column B)
``u_bank3``       ``quarry_sram_bank``       ``fakeram_256x128``    pair 1, bits 255:128 (column B)
``u_dirty_map``   ``quarry_sram_dirty_map``  ``fakeregfile_128x64`` 8192 dirty bits, read port for the walker, masked write port for the tracker
================= ========================== ====================== ==========================================================

The kit's Verilog views of both macros cannot be used for simulation. The bank's view ORs each write into the stored word, and the register file's view has single-port pins. The project therefore has behavioural models of both, written from their Liberty pins, which the testbench and the sign-off runs name as the macros' models. Clock gates and synchronizers are also behind wrappers (``quarry_clock_gate``, ``quarry_synchronizer``, ``quarry_reset_synchronizer``).

Bank buffer
~~~~~~~~~~~

A page record is 17 wide lines of 256 bits: one header line and sixteen data lines. Wide line *i* of the circular buffer lives in bank pair *i* mod 2 at address *i* / 2. Its low half is written to the pair's column-A bank and its high half to the column-B bank, each in its own cycle, so one bank is written in every cycle. The reader reads both banks of one pair in a cycle, has priority, and never reads one pair in two consecutive cycles. A half line whose pair is being read waits one cycle in its column's holding register, which costs the writer nothing because that column's next write comes two cycles later. The reader moves the header line into the ``drain_header`` sideband and sends the sixteen data lines as 256-bit beats, so the header costs no drain beat.

A record is offered to the drain only when all 17 of its lines are in the banks. A slice whose spare port stalls in the middle of a page therefore never holds a merge node's grant while the other slices wait.

Dirty tracker
~~~~~~~~~~~~~

The tracker owns the map's write port. Every update is a masked write: a notify sets one bit, and a clear writes zeros under its mask. Updates wait in a four-entry queue of pending map words, and one entry is written in each cycle. An update to a word that already has an entry merges into it, so a run of notifies to one word costs one write. Map reads by the walker are returned with every pending and in-flight update applied.

Under a notify every cycle to a new word, the queue gains one entry and loses one in each cycle, so a clear, which adds an entry, cannot always be taken. The walker issues a clear only while two entries are free, so the queue cannot overflow. In the live pass a clear that finds no room is skipped and its pages are copied anyway. Their bits stay set, and the frozen pass copies them again. The capture therefore always progresses, at the cost of recopies under such a stream. In the frozen pass no notify arrives, so every clear finds room.

After a core reset and after every BIST run the tracker writes ones to all 128 map words. Notifies that arrive during this fill are discarded, because the fill sets every bit. A capture start that arrives during the fill is held until the fill ends.

Protocol models
~~~~~~~~~~~~~~~

The tracker, the map and the walker follow a memory-ordering protocol, so the protocol was model-checked in Murphi before their RTL was written. ``make model`` runs both models with rumur.

================== ========== ======== ==================================================================================================
Model              States     Time     What it checks
================== ========== ======== ==================================================================================================
``dirty_message``  392,024    3 s      messages of live writes, notifies, clears, copies, fill and freeze; the captured image equals memory at freeze; the capture ends
``dirty_pipeline`` 1,170,212  83 s     the tracker's queue, merges, map writes and forwarding cycle by cycle; no notify lost outside the fill; no overflow; progress under a notify every cycle
================== ========== ======== ==================================================================================================

The message model uses two pages per descriptor and small maps. The pipeline model needs eight map words, because with fewer words a rotating notify stream returns to a word whose clear is still queued, merges with it and frees room, which hides the case in which the walker waits for ever. Each model states at its top what it leaves out.

Removing any one of the following rules made a model fail, so each is part of the design:

- The cluster makes a live write visible to every spare-port read that it accepts at or after the edge at which the write's notify is sampled. Otherwise a notify that runs ahead of its write can be cleared before a copy that still reads old data.
- The walker sends the first read of a page only after the clear of its map word has been sampled, and the tracker applies a clear at the edge at which it samples it, ahead of every later notify.
- A notify sampled at edge *t* and a clear sampled at edge *t* + 1 leave the bit clear, and a notify and a clear sampled at one edge leave it set. An older notify held in the merge stage must not win over the clear.
- ``clear_room`` is a register that is high only when at most two entries will be pending after the edge. A rule of one free entry overflows the four entries, because a slot cannot be reused at the edge at which it is written out.
- A live-pass clear that finds no room is skipped. Without the skip the walker never finishes under a notify every cycle.
- A read and a write of one map word at one edge return the old word, so the tracker keeps the write of that edge and applies it to the read.
- A capture start is held until the map fill ends, and notifies are dropped during the fill and during BIST.

In the RTL a notify sampled at edge *t* is seen by every map read issued at edge *t* + 1 or later, two cycles inside the specified *t* + 3. A frozen-pass read from edge *F* would already see every notify, so the specified first read at *F* + 2 leaves two cycles of margin.

Top structure
-------------

=============================== ============================ ============================================================================
Unit                            Module                       Function
=============================== ============================ ============================================================================
Register block                  ``quarry_axi_lite``          AXI4-Lite slave on ``cfg_clk``, global registers, slice windows
Configuration bridge            ``quarry_config_bridge``     ``cfg_clk`` to a pipelined ``core_clk`` configuration bus along the spine
TAP                             ``quarry_tap``               IEEE 1149.1 controller with IDCODE, BYPASS, MBIST control and status
Capture controller              ``quarry_freeze``            decides every capture and BIST start, freeze handshake and distribution
Drain merge                     ``quarry_drain_merge``       2:1 packet round-robin node with a skid buffer, seven in a tree
Spine stage                     ``quarry_spine_stage``       valid/ready pipeline register along the spine
=============================== ============================ ============================================================================

Node *c* (0 to 3) merges slices *c* and *c* + 4 in column *c*. Nodes 4 and 5 merge nodes 0 and 1, and 2 and 3. Node 6 merges nodes 4 and 5 in the east region and feeds the drain output. Every node alternates between its inputs at packet boundaries, so each busy slice gets one page in eight.

The readies between the stages of the drain tree are registered. Every merge node and spine stage therefore holds the whole 290-bit beat twice, in its output register and in a skid register beside it, and the tree holds 82% of the top's own cells (Sizes and budgets).

Node 6 holds its two beats in two entries that are written in turn and read in turn, and the drain port shows the entry that its read pointer names. A beat never moves between the entries, so ``drain_ready``, which arrives 550 ps into the cycle, reaches only the pointer, the count, ``drain_valid`` and the two ready registers toward the tree. A grant, a skid's valid flag or a read pointer selects all 290 bits of a beat, so each is copied into one register per group of bits (29 bits in the tree, 16 at the port), and no select net spans a node.

Every capture and BIST start, from AXI or from the TAP, is decided by the capture controller in one place on ``core_clk``. A start that is still on its way to the slices is therefore already counted as running, and a capture start and a BIST start that meet in one cycle resolve to the capture.

Throughput
----------

A 512-byte page is 32 words of 128 bits. The coalescer spends two cycles on the header line and one cycle on each data word, so a slice copies a page of 128-bit words in 34 cycles with its port free. Pages of 64-bit and 32-bit words take 66 and 130 cycles, because the port returns one word per cycle.

The drain carries 256 bits per cycle, so a page of 16 beats leaves in 16 cycles. Eight slices at 34 cycles a page offer 8 / 34 pages per cycle, more than the drain's 1 / 16. With every slice busy the drain is the limit, and each slice gets one page per 128 cycles.

The banks hold 512 wide lines, so 512 / 17 = 30 records. In the 1,000-cycle power virus a slice writes at most 1,000 / 34 = 29 records while the drain removes some, so the banks never fill and the slices run at their full rate for the whole window.

Clocks
------

============= ============================================= ========== ==================================================
Clock         Source                                        Period     Domain
============= ============================================= ========== ==================================================
``core_clk``  port                                          1.0 ns     slices, merge, configuration bus, capture controller
``cfg_clk``   port, divided from ``core_clk`` outside       2.0 ns     AXI4-Lite register block, bridge's configuration side
``tck``       port, asynchronous                            50 ns      TAP
============= ============================================= ========== ==================================================

``cfg_clk`` rises on every second rising edge of ``core_clk``, and the two form one synchronous family whose paths are timed. A path from ``core_clk`` to ``cfg_clk`` can have only one core period. The bridge therefore uses request and response toggles that each side samples on its own clock, with no synchronizers. Paths between ``tck`` and the other clocks pass through two-flop synchronizers and are bounded to one core period by maximum-delay constraints.

Uncertainty is 30 ps for setup and 8 ps for hold, and on-chip variation is 5% early and late. Setup at SS and hold at SS and FF are signed off on the kit's one set of extraction rules, with nominal RC at every corner.

Modes
~~~~~

========= ================================================================================
Mode      Setting
========= ================================================================================
``func``  ``scan_en`` and ``test_mode`` low, ``core_clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
``shift`` ``scan_en`` and ``test_mode`` high, ``core_clk`` and ``cfg_clk`` 10 ns
``mbist`` as ``func``, with the BIST controllers driving the memories at 1.0 ns
========= ================================================================================

Clock latency plan
~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at each level's registers, and every register on a port path must lie within 30 ps of that mean at every corner. The slice's tree is balanced with an insertion delay at SS planned at about 200 ps and stated in its timing views. The routed slice has about 260 ps, because the tree builder pads both of its trees to balance the branches behind the 19 clock gates. The top balances its own registers against the slices' registers, so it clocks each slice's clock pin early by the slice's insertion delay, and lists the slice pins as clock offsets for that reason.

The slice's port budgets are derived from the top's against the same mean arrival. A cluster port of the slice is wired straight to the top's cluster port at the die edge. Its delay outside the slice is the top's 400 ps plus a 20 ps allowance for the top's wire to the pin, 420 ps, which leaves 580 ps inside. Every other slice port faces a register on the top's spine. The top keeps 450 ps of the cycle for that register, its wire and buffers, so the slice port's outside delay is 450 ps and the slice keeps 550 ps. Flat timing across the hierarchy checks the whole.

Resets
------

Each domain has its own reset: ``core_rst_n``, ``cfg_rst_n`` and ``trst_n``. A raw core or configuration reset is sampled by two flops of its own clock on both its edges, so that the domain's registers, which reset synchronously, see the reset rise and fall only on their own clock. An asynchronously asserted reset would reach the data logic of a running domain at different times and could create a transfer in the other domain. A reset pulse must therefore last at least four cycles of its domain's clock. The core reset then runs along the spine as a pipelined synchronous reset to each slice. Its one register stage after the synchronizer has a register in each column for the column's two slices and its merge node, and one in the east region for the rest of the top.

The TAP's flops reset asynchronously and directly from ``trst_n``, as IEEE 1149.1 requires, because ``tck`` may be stopped. A release synchronizer would make the TAP miss its first two ``tck`` edges, so the tester must hold ``tms`` high while ``trst_n`` rises instead.

What each reset does alone, and what is seen at the ports, is given in the interface specification (Resets).

Test
----

Scan is full: every flop except the synchronizers and the TAP is swapped for an ``SDFH`` scan flop after synthesis and stitched by location after placement, as described in *Scan Design: DFT Implementation for Manufacturing Test*, section Scan Insertion Flow. Each slice has four balanced chains. The top has eight chains of its own, so that none is longer than a slice's. Lock-up latches sit where a chain passes from one clock to another. Clock gates are explicit ``quarry_clock_gate`` instances whose test enable is ``scan_en``. In ``test_mode`` the synchronizers are bypassed, so that scan controls the resets directly. The TAP sets up the test modes and is tested through its own port.

Each slice's five macros are mapped to that slice's BIST controller only, and their done and fail bits are readable through AXI4-Lite and the TAP, following *Memory, JTAG, Compression, and Handoff*, the memory inventory table. BIST and capture exclude each other, since the march test destroys the banks and the map.

Floorplan
---------

Slice
~~~~~

The slice is drawn as a north slice. The south copies are placed mirrored about the x axis. The outline is fixed at RTL freeze from the measured cell area at 56% utilization (standard cells over the core less the macros and their halos). The width is 140 um, set by the 150 um slice step and the 10 um channels. The height is 106.92 um, the last multiple of two rows (0.54 um) under the 15,000 um2 goal, so the die is 140.02 x 106.92 um (14,971 um2). On this outline the slice reaches 55.7% after the repairs at global routing, and detailed routing ends with no violations.

The banks stand in one row across the middle. Bank 0 (MY, pins east) is at the west edge, bank 1 (R0, pins west) faces it, bank 2 (MY) is back to back with bank 1, and bank 3 (R0) is at the east edge. Column A, between banks 0 and 1, faces two banks' pins and carries bits 127:0 of every wide line and drain beat. Column B, between banks 2 and 3, carries bits 255:128.

The cluster interface (requester, walker, descriptor table, tracker and coalescer) fills the north ends of columns A and B. The map macro stands at the north end of column B beside the tracker. The drain output and skid registers of each half stand at the south end of their own column, above their drain pins.

The south pins are grouped by the column whose logic they serve. Column A has the drain's low half and its sideband (``drain_header``, ``drain_valid``, ``drain_first``, ``drain_last`` and ``drain_ready``), because the header register reads bank pair data in column A. Column B has the drain's high half and every configuration, status, capture, BIST and scan port, beside the descriptor table and the walker that read and write them. The clock pin is at the middle of the south edge, where the clock trees split by column.

Bands between the columns
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing can signal over a bank, so every net between columns A and B passes through the north band over banks 1 and 2 or the south band under them. Both bands have no rows between the columns. A cell there takes the crossing tracks for its own pins and wires, and with the configuration ports and the descriptor table under banks 1 and 2 the south band overflowed at this height.

The bands are sized from the nets that cross the line between banks 1 and 2 at global routing. The horizontal layers give 25.9 M2 tracks (seven per 0.27 um row) and 20.8 M4 tracks (0.048 um pitch) per um of band height, and global routing holds back 25% of each (``route_adjustment``), so a band carries 35 nets per um. The 2 um halo strip beside the banks counts as band height, since the halo keeps out only cells. The core is 105.84 um tall, and the banks and their halos take 88 um, which leaves 17.84 um of clear height for both bands.

========== ============== ========================= ============= =========== ======
Band       Clear height   Height with halo strip    Nets carried  Nets across Load
========== ============== ========================= ============= =========== ======
North      10.78 um       12.78 um                  448           340         76%
South      7.06 um        9.06 um                   318           178         56%
========== ============== ========================= ============= =========== ======

The north band carries most of the coalescer's half line to column B, the tracker's and requester's nets between the columns and the bank control, and needs 9.7 um with its halo strip, or 7.7 um clear. The south band carries the rest of the half line, the descriptor table's and the register window's nets to column A and the drain control, and needs 5.1 um, or 3.1 um clear. The 7 um left over is shared so that neither band is loaded over 80%. The north band takes the larger part, because its rows west of bank 1 hold the requester, the densest logic of the slice. The north band must stay at least 8 um clear, the floorplan check's limit. The bank row is set by ``north_band_clear`` (10.8 um), and the macro placer's snap leaves 10.78 um.

Signals use M1 to M5. M6 carries the slice's grid and its supply pins, with M5 straps over the banks.

The slice's share of the static drop is 0.4% of 0.63 V, 2.52 mV. At 45.5 mW over 15,000 um2 the 18 nm M1 and M2 rails set most of it, and the drop along a rail grows with the square of its length to the nearest strap. With the core's M5 pairs at 5.4 um, rows that end against a macro halo reached their first strap up to 4.6 um away, and the slice dropped 0.68% (VDD) and 0.71% (VSS). At 2.7 um every rail end lies within 2.7 um of a strap, and the slice drops 0.27% on both rails (runs slice-10 and slice-11). The pairs take about one M5 track in seven in the columns, and the global route kept no overflow.

Top
~~~

The top is a long rectangle of 650 x 266.44 um, which the floorplan snaps to 266.76 um (173,408 um2), the height following the slices' 106.92 um outline, a spine of 34 um and edge channels of 9.3 um. Four slice columns stand on a 150 um step, three bump pitches, with channels of at most 10 um. North slices 0 to 3 are placed R0 and south slices 4 to 7 are mirrored, from west to east, with their cluster edges on the die's north and south edges. The spine between the rows holds the merge nodes, spine stages, configuration bus and freeze distribution. The east region holds the drain output, AXI4-Lite, freeze, TAP, scan ports and both clock entries. The drain pins stand three M4 tracks apart on the east edge from the spine's north edge up (about 47 um), with the handshake nearest the spine, and node 6's ready registers stand beside the ``drain_ready`` pin.

``core_clk`` enters on the east edge and runs as a trunk along the spine to its middle, then splits to the four column taps, which feed both slices' clock pins and the column's spine registers. Signals use up to M7. M7 straps cross the slices' M6 pins, and M8 and M9 carry power from the bumps.

Top power grid
~~~~~~~~~~~~~~

Bumps are 16 um pads on a 50 um grid, in columns from x = 25 um. VDD and VSS alternate by row, and the spine's centre line is a VDD row, so every slice, normal or mirrored, sees one bump pattern: three VSS pads 33 um from its spine edge and three VDD pads 83 um from it, at 15, 65 and 115 um from its west edge. The outline of 650.05 x 266.76 um has 39 VDD pads in three rows and 26 VSS pads in two.

The grid carries the current from the pads down to the slices' M6 supply pins and to the rails of the spine, the channels and the east region.

======== ============================= ==================================================================================================
Layer    Straps                        Placement
======== ============================= ==================================================================================================
M1, M2   rails                         every row outside the slices
M5       0.12 um, 5.4 um pitch         spine, channels and east region
M6       0.288 um, 5.4 um pitch        spine, channels and east region
M7       0.544 um, 10.8 um pitch       the whole die, with vias to the slices' M6 pins where they cross
M8       1.6 um, at least 4 um apart   under each pad row two of its rail between two of the other, a pair of both rails at each quarter pitch between rows, two VSS straps along the north and south edges
M9       1.6 um, at least 4 um apart   VDD, VSS, VDD, VSS under each pad column, a pair of both rails at each quarter pitch between columns
======== ============================= ==================================================================================================

The pads, the M8 and M9 straps and the sign-off feed points come from one bump table, ``flow/quarry_mce/bumps.tcl``, which ``python3 scripts/bumps.py`` writes from the outlines in the top's and the slice's setup files. The same command rewrites the feed points in ``signoff/quarry_mce.toml``, three along each M9 strap of the pad's rail under the pad. It fails if a slice sees another bump pattern than ``u_slice0``, if a pad has fewer than two straps of its rail on M8 or on M9, or if two straps of one layer stand closer than 4 um. With ``--check`` it also fails if either file is stale. The floorplan and ``make ir-split`` refuse a table written for another die, so the table must be written again whenever the die, the spine or the slice outline changes.

The M8 pairs between the pad rows put their VSS strap nearer the spine, so the grid is mirrored about the spine as the slices are. VSS has fewer rows and gets the edge straps, and a pair that would stand closer than 4 um to another strap is left out. The spine lies on a VDD row, so its VSS current comes from the rows 50 um away, and the straps of the other rail beside each pad row and the M9 pairs between the columns are there for that current.

Rows are cut back to the slices' 1 um halo, but the core grid keeps only the halo less one row (0.73 um) clear of the slices. The M5 straps then always reach past the outer rail of the rows beside a slice, whatever the phase of the rows against the halo. A clear band of the full halo stops the straps 0.05 um short of the halo, and at the 34 um spine the outer VDD rail of the spine's north and south rows lies 0.07 um short of it, too close for the via. pdngen then drops that rail's vias at every strap (PDN-0195), and the rail is fed only in the channels and the east region, up to 140 um away.

Power and IR drop
-----------------

The power virus is the testbench run ``+test=virus``: every slice's port returns data every cycle, the map is updated every cycle and the drain is always ready, for 1,000 cycles from empty banks. Both words of data line *d* are P and its inverse, where P is A, C, the inverse of A and the inverse of C as *d* modulo 4 is 0, 1, 2 and 3, and C differs from A in half its bits. Every bank write then inverts that bank's data, the column buses and drain change half their bits on every beat, and the response bus and coalescer change 75% of their bits per cycle on average. The run prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, and power is averaged between them at SS, 0.63 V. Each SRAM counts at no less than 4 mW (256x128) or 1.5 mW (128x64), which are estimates.

The limit is a static drop of 3% of 0.63 V per rail at 1.25 times the virus power. Static drop scales with current, so this is 3% / 1.25 = 2.4% at virus power, or 15.1 mV. The drops of the levels add, so the limit is shared: 0.4% (2.5 mV) inside a slice, fed at its M6 pins, and 2.0% (12.6 mV) in the top, fed at the bump pads.

Sizes and budgets
-----------------

================ ================== ================ ============= ========= ======== ======================
Level            Cells, estimate    Cells, synthesis Cells, routed Macros    IR share Signal layers
================ ================== ================ ============= ========= ======== ======================
``quarry_slice`` 24,000             24,837           28,439        4 + 1     0.4%     M1 to M5, grid M6
``quarry_mce``   15,000 of its own  21,862           33,679        8 slices  2.0%     up to M7, power M8, M9
================ ================== ================ ============= ========= ======== ======================

The estimates are those of the requirements. The measured counts come from runs slice-14 and top-15, built on the RTL of release 1.2, and the routed counts leave out taps, fill and decap. The top was planned at the 20,942 cells that its first synthesis gave, in place of its estimate of 15,000. The RTL changes after the freeze (select copies in the merge nodes, the two-entry output buffer at the drain and the registered done bits) bring it to 21,862. The routed standard cells cover 4,195.6 um2 in the slice and 5,100.5 um2 in the top.

``DESCRIPTOR_ENTRIES`` (8 to 24) is set to bring the slice nearest its estimate, and it does not change throughput. Synthesis gave 22,234 cells at 16 entries and 24,837 at 24, so the slice has 24 entries. SLVT cells are at most 35% of each level.

Sizes by unit
~~~~~~~~~~~~~

Synthesis flattens both levels and leaves most gates without an instance name. Each gate is counted with the unit whose registers it feeds, the nearest registers deciding and the majority of its loads breaking a tie. A gate that feeds only ports or slice pins is counted with the unit that drives it. A register that drives a port, or a wire between two units, is named after that wire and is counted with the unit that drives the wire in the RTL. Logic on a path between two units therefore counts with the receiving unit, and only the totals are exact. Cells added by the flow have rows of their own. A unit has fewer cells after routing than after synthesis because placement removes the buffers of synthesis.

The tables are the output of ``scripts/unit_sizes.tcl``, which reads the synthesis netlist and the final database of one run:

.. code-block:: text

   BLOCK=quarry_slice BUILD_DIR=<slice run> openroad -threads 1 -exit scripts/unit_sizes.tcl
   BLOCK=quarry_mce BUILD_DIR=<top run> SLICE_DIR=<slice run> openroad -threads 1 -exit scripts/unit_sizes.tcl

The slice of run slice-14, against its estimate of 24,000 cells:

====================================================================== ========= ========= ========= ========= =========
Unit                                                                       Flops Synthesis Synthesis    Routed    Routed
                                                                                     cells       um2     cells       um2
====================================================================== ========= ========= ========= ========= =========
``quarry_slice`` module                                                        3        23       2.6        20       2.6
``u_bank0`` to ``u_bank3``, ``u_dirty_map``                                    2      1255     112.0      1091      99.7
``u_bank_buffer``                                                           1156      3737     542.2      3520     611.9
``u_bist``                                                                    77       886      95.8       835      97.9
``u_coalescer``                                                              171       784     116.9       699     123.4
``u_descriptors``                                                            759      5219     646.1      4022     613.0
``u_registers``                                                              128       541      76.5       499      82.6
``u_requester``                                                             1758      5303     810.5      4978     915.2
``u_tracker``                                                                909      5831     766.8      5231     787.6
``u_walker``                                                                 155      1215     149.0      1104     152.1
clock tree                                                                               0       0.0       895     176.5
hold buffers                                                                             0       0.0      3436     350.5
port buffers                                                                             0       0.0       564      41.3
repair buffers                                                                           0       0.0      1506     139.5
tie cells at ports                                                                      43       1.9        39       1.7
Total                                                                       5118     24837    3320.2     28439    4195.6
====================================================================== ========= ========= ========= ========= =========

The slice is 837 cells (3.5%) over its estimate. The requester, the tracker and the descriptor table hold 66% of its cells. The flow adds 6,401 cells, 3,436 of them hold buffers.

The top of run top-15, against its estimate of 15,000 cells of its own:

====================================================================== ========= ========= ========= ========= =========
Unit                                                                       Flops Synthesis Synthesis    Routed    Routed
                                                                                     cells       um2     cells       um2
====================================================================== ========= ========= ========= ========= =========
``quarry_mce`` module                                                          5         8       1.7         7       2.0
``u_axi_lite``                                                               127       774      98.2       727     104.6
``u_config_bridge``                                                          368      1015     159.4       956     184.3
``u_core_reset_synchronizer``, ``u_cfg_reset_synchronizer``                    4         6       1.3         6       1.3
``u_drain_node0`` to ``u_drain_node6``                                      4224     14495    2109.0     13657    2358.2
``u_drain_stage2``, ``u_drain_stage3``                                      1158      3614     509.2      3484     584.3
``u_freeze``                                                                 411       992     169.2       938     195.6
``u_tap``                                                                    262       900     132.9       856     129.7
clock tree                                                                               0       0.0      1691     275.5
hold buffers                                                                             0       0.0      5333     538.9
port buffers                                                                             0       0.0      1826     134.0
lock-up latches                                                                          0       0.0         1       0.2
repair buffers                                                                           0       0.0      4147     589.7
tie cells at ports                                                                      58       2.5        50       2.2
Total                                                                       6559     21862    3183.4     33679    5100.5
====================================================================== ========= ========= ========= ========= =========

The top is 6,862 cells (45.7%) over its estimate, and the difference lies in the drain tree. The seven merge nodes and two spine stages have 18,109 cells and 5,382 flops, more than the whole estimate. Each of these nine stages holds the 290-bit beat (256 data bits, 32 header bits, first and last) in an output register and in a skid register, about 580 flops, with a select in front of each register (Top structure). The register copies that drive the selects and the read pointer of the drain port add 138 flops to the nodes over the first synthesis. The control units (``u_config_bridge``, ``u_freeze``, ``u_tap`` and ``u_axi_lite``) have 3,681 cells, and the ties, synchronizers and reset registers 72. After routing the flow has added 12,998 cells, 5,333 of them hold buffers.
