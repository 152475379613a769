Integration notes
=================

``quarry_mce`` is a hardened block of 650.052 x 266.76 um in ASAP7. It holds eight ``quarry_slice`` partitions of 140.022 x 106.92 um in two rows of four about a 34 um spine, the north slices placed R0 and the south slices mirrored about the x axis. It is built for a ``core_clk`` of 1.0 GHz at SS (0.63 V, 100 C). Its ports, registers and protocols are specified in the interface specification, and its structure and floorplan in the design plan (Top structure, Floorplan). Its figures come from run signoff-3, the ``make signoff`` of release 1.2 at commit 62102b9 on the layouts of runs slice-14 and top-15, unless a table names another run.

The block is not signed off. The misses that concern the chip are listed at the end of this document.

Pins
----

============================================== ======== ====== ============================================================
Ports                                          Edge     Layer  Placement
============================================== ======== ====== ============================================================
``cluster0_`` to ``cluster3_``                 north    M5     straight above the pin of slice 0 to 3 that each one feeds
``cluster4_`` to ``cluster7_``                 south    M5     straight below the pin of slice 4 to 7 that each one feeds
``core_clk``                                   east     M4     on the spine's centre line, y = 145.26 um
``cfg_clk``, ``*_rst_n``, ``freeze_*``         east     M4     across the spine
``drain_*``                                    east     M4     north of the spine, the handshake pins nearest to it
AXI4-Lite, TAP, scan and test ports            east     M4     south of the spine
``VDD``, ``VSS``                               area     M9     26 straps of 1.6 um each, from the south edge to the north
============================================== ======== ====== ============================================================

The cluster ports are wired straight to the slices without registers of the top.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, writes the top's timing views and abstract, and copies the set of each level into ``build/handoff/quarry_slice/`` and ``build/handoff/quarry_mce/``. Every view is written from the final routed database of its level. In the file names below, NAME is ``quarry_slice`` or ``quarry_mce``.

============================================================ ================================================================================
File                                                         Content
============================================================ ================================================================================
``NAME.gds``                                                 layout, the top with the slices merged and filler cells included. The SRAM macros are empty cells, which the memory vendor's layout must replace
``NAME.lef``                                                 abstract, with the occupied layers blocked, written in the SS session
``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``            timing views, one corner per file, each written in its own session
``NAME.v``                                                   routed netlist without taps, fill and decap
``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``         parasitics, one extraction written under each corner's name, since the kit has one set of extraction rules
``NAME_clock_ss.txt``, ``_tt.txt``, ``_ff.txt``              mean latency of the block's registers from its ``core_clk`` pin, by corner
``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_mbist.sdc``    constraints of each mode, read onto the routed database and written out again
============================================================ ================================================================================

================ ========== ============= ==========
Corner           Supply     Temperature   RC
================ ========== ============= ==========
SS               0.63 V     100 C         nominal
TT               0.70 V     25 C          nominal
FF               0.77 V     0 C           nominal
================ ========== ============= ==========

The SRAM views exist at one corner only, and every timing view of the slice times its SRAMs with that one view.

``make handoff`` wrote the whole set above in run signoff-3, each level's 15 files in ``build/handoff/quarry_slice`` and ``build/handoff/quarry_mce``.

Clocks
------

============= ======== ============================================================================
Clock         Period   Source
============= ======== ============================================================================
``core_clk``  1.0 ns   chip clock controller
``cfg_clk``   2.0 ns   the same controller, rising with every second rising edge of ``core_clk``
``tck``       50 ns    tester, asynchronous to both
============= ======== ============================================================================

``core_clk`` and ``cfg_clk`` must come from one controller with the phase above, because the configuration bridge crosses between them without synchronizers and its paths are timed. In shift mode both run at 10 ns.

Registers of the bridge, the register block and the capture controller are loaded across the two clocks in both directions, each path with one core period. Both clocks are defined ideal and aligned at their pins, and the timing views have no arc between the two pins, so chip timing cannot see a difference between their arrivals. The block tolerates ``cfg_clk`` up to 67.4 ps later than ``core_clk`` at its pins and up to 3.8 ps earlier, and the clock controller must hold the two pins within that window. The limits are the worst slacks of the register-to-register paths between the two clocks in the routed top of run top-15 (``make clock-skew``, func, shift and mbist at each corner):

====================================== ========== ========== ==========
Worst slack                            SS         TT         FF
====================================== ========== ========== ==========
``core_clk`` to ``cfg_clk``, setup     +196.1 ps  +347.8 ps  +439.9 ps
``core_clk`` to ``cfg_clk``, hold      +112.5 ps  +117.2 ps  +111.0 ps
``cfg_clk`` to ``core_clk``, setup     +67.4 ps   +397.5 ps  +575.7 ps
``cfg_clk`` to ``core_clk``, hold      +184.8 ps  +69.8 ps   +3.8 ps
====================================== ========== ========== ==========

A later ``cfg_clk`` adds its delay to the setup of paths into ``cfg_clk`` registers and takes it from their hold, and does the reverse on paths out of them. The setup figures are those of func and mbist, and shift's 10 ns cycle leaves about 9 ns more. The limiting paths are ``bist_request_reg`` into ``macro_done[24]_reg`` for a late ``cfg_clk`` (setup at SS) and ``access_write_data[4]_reg`` into ``config_write_data[100]_reg`` for an early one (hold at FF).

The block balances its own registers against the slices' registers and clocks each slice pin early by the slice's insertion delay. The port budgets count from the mean clock arrival at the block's registers, which lies the insertion delay below after the block's clock pin. The chip's registers on paths to and from the block must be balanced against that arrival, in the same way.

=================================================================== ======== ======== ======== ========
Figure                                                              SS       TT       FF       Run
=================================================================== ======== ======== ======== ========
Slice ``core_clk`` latency at its pin, as stated in its timing view 286.3 ps 220.5 ps 182.4 ps slice-14
Slice ``core_clk`` mean insertion with a BUFx2 driver at the pin    428.8 ps 301.8 ps 232.3 ps slice-14
Top ``core_clk`` latency at its pin, as stated in its timing view   780.4 ps 620.8 ps 527.2 ps top-15
Top ``core_clk`` mean insertion at the top's registers              795.7 ps 630.9 ps 534.2 ps top-15
Top ``core_clk`` skew at the top's registers                        88.0 ps  83.4 ps  79.8 ps  top-15
Top ``cfg_clk`` mean insertion                                      662.7 ps 491.7 ps 396.2 ps top-15
Top ``cfg_clk`` skew                                                109.1 ps 47.3 ps  20.1 ps  top-15
Top ``tck`` mean insertion                                          265.0 ps 188.3 ps 148.0 ps top-15
Top ``tck`` skew                                                    23.3 ps  22.0 ps  19.6 ps  top-15
=================================================================== ======== ======== ======== ========

The first row is the figure that the slice's view writer logs at each corner, with an ideal edge at the pin. The other rows come from ``scripts/clock_report.tcl`` on the routed netlist and parasitics of each run, with the mode ``func`` constraints, which drive every input from a BUFx2. The top's own view gives the mean latency of its registers with an ideal edge at its pin, as the slice's does.

Port budgets
------------

Each figure below is the delay outside the block, counted from the mean clock arrival at the block's registers. The SDC takes the register nearest that mean at every corner as the reference. The constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF. The minimum delay outside is 0 at every port, and uncertainty is 30 ps for setup and 8 ps for hold.

=================== ======================================================== ============ =================================================
Interface           Ports                                                    Clock        Delay outside
=================== ======================================================== ============ =================================================
Cluster             ``cluster0_*`` to ``cluster7_*``                         ``core_clk`` 400 ps
Drain               ``drain_*``                                              ``core_clk`` 550 ps
Freeze              ``freeze_request``, ``freeze_acknowledge``               ``core_clk`` 500 ps
AXI4-Lite           ``axi_*``                                                ``cfg_clk``  900 ps
TAP                 ``tms``, ``tdi``, ``tdo``                                ``tck``      10 ns, with ``tdo`` launched on the falling edge
Scan and test       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``    ``core_clk`` a fifth of the period (200 ps, 2 ns in shift mode)
Raw resets          ``core_rst_n``, ``cfg_rst_n``                            none         1,000 ps at most to the first synchronizer stage
TAP reset           ``trst_n``                                               none         1,000 ps at most for recovery
=================== ======================================================== ============ =================================================

The raw resets and ``trst_n`` have no hold or removal check. The scan ports are timed in shift mode only. In function and BIST ``scan_en`` is low, so the scan inputs reach no register, and ``scan_out`` must be sampled only while ``scan_en`` is high. Inside the block the slice keeps 580 ps of the cycle at its cluster pins and 550 ps at the pins that face the spine (design plan, Clock latency plan).

Power
-----

The supplies are ``VDD`` and ``VSS``, 0.63 V at the slow corner.

================ ======== ======= ======================================================================================
Level            Pin      Layer   Shapes
================ ======== ======= ======================================================================================
``quarry_mce``   ``VDD``  M9      26 straps of 1.6 um running north, two at each bump column, at x = 19 and 27 um + 50 *k*
``quarry_mce``   ``VSS``  M9      26 straps of 1.6 um running north, two at each bump column, at x = 23 and 31 um + 50 *k*
``quarry_slice`` ``VDD``  M6      22 straps of 0.288 um
``quarry_slice`` ``VSS``  M6      22 straps of 0.288 um
================ ======== ======= ======================================================================================

The block is fed from bumps of 16 um pads on a 50 um grid, which the chip's bump array must have over it. VDD and VSS alternate by row, and the spine's centre line is a VDD row, so every slice, normal or mirrored, sees one bump pattern: VSS pads 33 um and VDD pads 83 um from the slice's spine edge, at 15, 65 and 115 um from its west edge. ``scripts/bumps.py`` generates the pads, the M8 and M9 straps and the feed points of the IR analysis from the outlines in one table (``flow/quarry_mce/bumps.tcl``), and fails if any slice sees another pattern. For the 650.05 x 266.76 um outline (coordinates from the block's south-west corner):

======= ================================ ================================ =======
Rail    Rows, y                          Columns, x                       Bumps
======= ================================ ================================ =======
``VDD`` 33.38, 133.38, 233.38 um         25 um + 50 *k*, *k* = 0 to 12    39
``VSS`` 83.38, 183.38 um                 25 um + 50 *k*, *k* = 0 to 12    26
======= ================================ ================================ =======

The static IR-drop limit is 3% of 0.63 V per rail at 1.25 times the virus power, which is 2.4% at virus power. The levels share it, 0.4% (2.5 mV) inside each slice from its M6 pins and 2.0% (12.6 mV) in the top from the bump pads. The analysis feeds the top at the pads, so the drop in the bumps and the package is not part of these shares.

Virus power
~~~~~~~~~~~

Power is averaged over the virus window of ``+test=virus`` at SS, 0.63 V. Each SRAM counts at its Liberty power plus the floor of the specification (4 mW for a 256x128 bank, 1.5 mW for the 128x64 map), so every figure that contains an SRAM is an estimate.

=========================================== ==================================== =========
Item                                        Virus power                          Run
=========================================== ==================================== =========
Bank ``u_bank0`` to ``u_bank3``, each       6.84 mW (2.84 from Liberty)          signoff-3
Dirty map ``u_dirty_map``                   7.01 mW (5.51 from Liberty)          signoff-3
One slice, SRAMs included                   45.3 mW                              signoff-3
Eight slices                                362.4 mW                             signoff-3
Whole block                                 374.8 mW                             signoff-3
=========================================== ==================================== =========

The top's own logic draws about 12 mW (374.8 mW less eight slices at 45.3 mW). The SRAM lines come from ``make sram-power``, the others from the sign-off power check.

=========================================== ==================================== =========
Static IR drop at virus power               Measured                             Run
=========================================== ==================================== =========
Slice, share 0.4%                           VDD 0.27%, VSS 0.27%, met            signoff-3
Top, share 2.0%, before the bump table      VDD 31.0%, VSS 5.4%, missed          top-8
Top grid only, 2.5% at 1.25 times           VDD 11.4 mV, VSS 14.4 mV, met        top-8 database, new grid
Top, share 2.0%, slices at one column       VDD 4.11%, VSS 4.08%, open (tool)    signoff-3
Top grid only, 2.5% at 1.25 times           VDD 7.88 mV, VSS 13.70 mV, met       signoff-3
=========================================== ==================================== =========

``make ir-maps`` draws the drop of each rail at virus power from the sign-off of each level, on the scale of the level's share (``runs/pictures/ir_final_slice_vdd.png`` and the three like it). In the top's maps the slices are grey, and the drop gathers about the point at which sign-off draws each slice's current.

Scan
----

Every flop except the synchronizers and the TAP is an ``SDFH`` scan flop on one of 40 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 4 *s* to 4 *s* + 3 belong to slice *s*, and the top wires those ports straight to the slice. ``scan_en`` selects the shift path of every chain and the test enable of every clock gate. ``test_mode`` bypasses the reset and clock-domain synchronizers, so that scan controls the resets directly. Both must be held low in function.

============================ =========================================== ================================ =======
Chains                       Flops per chain                             Clocks                           Run
============================ =========================================== ================================ =======
4 *s* to 4 *s* + 3           1,279, 1,280, 1,279, 1,280                  ``core_clk``                     signoff-3
32                           786                                         ``cfg_clk``, then ``core_clk``   signoff-3
33 to 39                     786, 787, 786, 786, 787, 786, 787           ``core_clk``                     signoff-3
============================ =========================================== ================================ =======

The scan flop has only an inverting output. The data therefore inverts at every flop, and a chain of odd length returns its input inverted. Chain 32 passes from ``cfg_clk`` to ``core_clk`` through the block's one lock-up latch (``scan_lockup_0``, a ``DLLx3_ASAP7_75t_L`` clocked by ``cfg_clk``). The slices have none. Each chain has a buffer at its ``scan_in`` and ``scan_out`` pins. The TAP is tested through its own port. A shift through every chain of both levels matched in simulation (``scripts/scan_shift_sim.sh --database`` on the final databases, in signoff-3).

Memory BIST
-----------

Each slice's BIST controller tests its own five macros with a march test. Macro *m* = 5 *s* + *k* is macro *k* of slice *s*, where *k* 0 to 3 are banks 0 to 3 and *k* 4 is the dirty map. The block thus has 40 pairs of done and fail bits. A run takes 5,124 cycles from the slice's start to its done bits, followed by the 128-cycle map fill, which is 5.25 us at 1.0 GHz. It destroys the contents of the banks and the map. A macro's fail bit is final one cycle before its done bit rises, and both hold until the next BIST start or a core reset.

BIST and capture exclude each other. A start, from AXI4-Lite or from the TAP, is taken only when no capture and no BIST run, and a capture start decided in the same cycle wins. A refused start sets a refused bit that both ports can read.

Through AXI4-Lite
~~~~~~~~~~~~~~~~~

============ ==================== ====================================================================================
Address      Register             Bits
============ ==================== ====================================================================================
0x00C        ``MBIST_CONTROL``    0 ``START``, write 1 with ``axi_wstrb[0]``, reads 0. 1 ``BUSY``. 2 ``REFUSED``, write 1 to clear. 3 ``DONE``
0x010        ``MBIST_DONE_LOW``   bit *m* is the done bit of macro *m*, 0 to 19
0x014        ``MBIST_DONE_HIGH``  bit *m* - 20 is the done bit of macro *m*, 20 to 39
0x018        ``MBIST_FAIL_LOW``   bit *m* is the fail bit of macro *m*, 0 to 19
0x01C        ``MBIST_FAIL_HIGH``  bit *m* - 20 is the fail bit of macro *m*, 20 to 39
============ ==================== ====================================================================================

1. Write 0x4 to ``MBIST_CONTROL`` to clear an old ``REFUSED``.
2. Write 0x1 to ``MBIST_CONTROL``. The write response is sent after the capture controller has decided. It is ``OKAY``, or ``SLVERR`` when the core domain is in reset, in which case the start is ignored.
3. Read ``MBIST_CONTROL``. ``REFUSED`` set means that a capture or another BIST run was in progress, or that a capture start came in the same cycle. ``BUSY`` set means that the run was taken.
4. Read ``MBIST_CONTROL`` until ``BUSY`` is 0. ``BUSY`` covers the map fill after the march. ``DONE`` is then 1 when all 40 macros are done, and ``DONE`` and the done bits read 0 while ``BUSY`` is high.
5. Read the two done and the two fail registers. A macro has passed when its done bit is 1 and its fail bit is 0.

``REFUSED`` is set by a refused start from either port.

Through the TAP
~~~~~~~~~~~~~~~

The instruction register has 4 bits and Capture-IR loads 0b0001. Instruction and data registers shift toward ``tdo`` from bit 0, and ``tdi`` enters at the last bit of the selected register. ``tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. Test-Logic-Reset selects ``IDCODE``.

================= ======== ========== ==========================================================
Instruction       Code     DR length  Data register
================= ======== ========== ==========================================================
``IDCODE``        0b0001   32         0x1514D001
``MBIST_CONTROL`` 0b1000   1          Update-DR with 1 requests a BIST start. Capture-DR loads 0
``MBIST_STATUS``  0b1001   82         bits below, loaded at Capture-DR
``BYPASS``        0b1111   1          also every other code
================= ======== ========== ==========================================================

=========== ==========================================================
Bits        ``MBIST_STATUS``
=========== ==========================================================
0           busy
1           refused, the last BIST start from either port was refused
2 to 41     done of macro *m* in bit 2 + *m*
42 to 81    fail of macro *m* in bit 42 + *m*
=========== ==========================================================

1. Hold ``tms`` high while ``trst_n`` rises. The controller is in Test-Logic-Reset and answers the first rising edge of ``tck`` after that.
2. Load ``MBIST_CONTROL`` (shift 0, 0, 0, 1 into ``tdi``, bit 0 first).
3. Shift a 1 into the data register and pass Update-DR. The request reaches the core domain by a four-phase handshake of about 5 ``tck`` cycles, and an Update-DR that comes before it completes is dropped.
4. Load ``MBIST_STATUS`` and read it by Capture-DR and 82 shifts. The status passes through two-flop synchronizers and trails the core domain by up to three ``tck`` cycles. The first read should come after the handshake and those three cycles.
5. Repeat the read until busy is 0 and every done bit is 1. A run lasts about 105 ``tck`` cycles of 50 ns. The refused bit clears on a taken start.

The done and fail bits reach the TAP's synchronizers from registers of the core domain, so a core reset in the middle of a run clears them at one edge and the TAP never samples a done bit of the abandoned run.

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``cfg_rst_n`` are active low, can be asserted at any time, and are sampled by two flops of their own clock on both edges. The rules are as follows:

- A pulse of ``core_rst_n`` or ``cfg_rst_n`` must last at least four cycles of its own clock, and that clock must run during the reset.
- The core reset reaches every core register, in the top and in the slices, three edges after ``core_rst_n`` is first sampled low, and releases them three edges after it is first sampled high. ``CAPTURE_STATUS.CORE_RESET`` follows one or two core cycles later, and a slice access is served normally once it reads 0.
- ``trst_n`` resets the TAP asynchronously, with ``tck`` running or stopped. ``tms`` must be high while ``trst_n`` rises, since the TAP has no release synchronizer.
- With ``test_mode`` high the synchronizers are bypassed and the raw resets act directly.

No port accepts a transfer while the logic behind it is in reset, and an access in the first cycle after a reset is served normally. A reset of one domain alone acts as in the interface specification (Resets):

============== ===============================================================================================================
Reset alone    Effect
============== ===============================================================================================================
``core_rst_n`` A capture or BIST run is abandoned, ``freeze_request`` falls, the drain can end a packet without ``drain_last``, and the done and fail bits clear. Slice accesses on the spine or during the reset are answered ``SLVERR``. The map fill follows. The configuration domain keeps running.
``cfg_rst_n``  The AXI4-Lite block and the bridge's configuration side reset. ``SLICE_ENABLE`` and the sticky status bits clear and the AXI ready outputs are low. The core domain keeps running, a capture included. A slice access already on the spine completes and its answer is discarded.
``trst_n``     The TAP resets. A BIST start requested before the reset has either reached the core domain or is lost.
============== ===============================================================================================================

After every reset, with ``tck`` stopped too, no control output was unknown in four-state simulation (``make four-state``).

Open misses
-----------

The following miss of signoff-3 bears on integration. It stands on the pending list of sign-off.

============================================= ======================================================================= ========
Check                                         Measured                                                                Run
============================================= ======================================================================= ========
Static IR drop, top                           VDD 4.11%, VSS 4.08% at the slices' points, and VDD 2.42% and VSS       signoff-3
                                              3.03% at the top's own cells in the edge band below them, against
                                              2.0%; the grid-only split (VDD 7.88 mV, VSS 13.70 mV at 1.25 times,
                                              against 15.75 mV) stands in, since sign-off draws each slice's
                                              current at one point
============================================= ======================================================================= ========

Timed by the slice's views, the top meets setup (+36.5 ps) and hold (+3.6 ps) in every mode at SS, TT and FF, and slew and capacitance everywhere (run signoff-3). Flat, with the slices' routed netlists and parasitics, it meets setup (+11.6 ps) and hold (+3.2 ps) in func, shift and mbist at SS and FF (``make flat-timing`` in signoff-3). The smallest hold margins lie at the notify ports of slice 2, where the top's ECO placed delay chains ahead of the slice pins, so the chip's own paths to the cluster ports should be read flat.
