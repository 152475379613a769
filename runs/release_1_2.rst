Release 1.2: status and lock faults, and both levels rebuilt (slice-14, top-15)
===============================================================================

Three faults at the registers and status ports were found against the interface specification, one in the top and two in the slice. None loses or corrupts captured data. Each was mended at its cause, with a bench scenario that fails on the RTL of commit a33d4ee and passes after the mend (commits bee4094 and 64689cb), and both levels were then built again from the mended RTL on an empty build folder.

Faults and bench scenarios
--------------------------

========================================================= ========================================================= =======================================================================
Fault                                                     Mend                                                      Scenario and result on the old RTL
========================================================= ========================================================= =======================================================================
``CAPTURE_STATUS`` read BUSY 0 with DONE 0 for one        BUSY is ``capture_busy`` or the two-cycle done event      ``capture_end`` (in ``+test=axi``): eight captures of slice 5 with reads
``cfg_clk`` cycle at the end of a capture. The            (``quarry_axi_lite``).                                    back to back from the freeze acknowledge plus 0 to 7 cycles. Two of the
controller leaves its busy states at the edge that                                                                  eight read ``00000500`` and ``00000600`` (BUSY 0, DONE 0).
starts the done event, and the sticky DONE is set at
the next ``cfg_clk`` edge.
A slice's ``capture_live_done`` fell while requests of    Both done levels hold once set until the walker clears    ``live_done_hold`` (in ``+test=live``): page 701 written and notified
the frozen pass waited at the cluster port, since it      its own at the next start (``quarry_slice``).             two edges after the live pass's last request is accepted, and slice 0's
was registered as ``walker_live_done && request_idle``                                                              ``SLICE_STATUS`` read back to back. It reads ``18000004`` (live done low)
each cycle. ``capture_frozen_done`` had the same form.                                                              46 and 68 cycles after the live pass's end.
A descriptor write was accepted in the last cycles of     Writes are refused on ``descriptor_locked``, the          ``descriptor_lock`` (in ``+test=live``): ``cluster_request_ready`` held
the frozen pass. The register block refused on            walker's busy level or its frozen done without the        low at the frozen pass's last request (address 0x259F0) and
``walker_busy``, which falls when the walker hands the    slice's (``quarry_slice``, ``quarry_slice_registers``).   ``DESCRIPTOR[0]`` written 50 cycles later: answered OKAY and the table
last word to the requester, not when the port takes it.                                                             changed. The same hold in the live pass gives SLVERR on both RTL versions.
========================================================= ========================================================= =======================================================================

The MBIST ``BUSY`` and ``DONE`` bits were checked for the same window and have none, because both are ``core_clk`` levels (``bist_running``, and the registered all-done masked by it). ``REFUSED`` and ``START_REFUSED`` are set from the register that also gives the start answer, which releases the write response, so a read after the response sees them. The status poll of every run now fails on BUSY 0 with DONE 0 during a capture.

The first form of the scenarios (commit bee4094) read the slices' done ports through hierarchical references and added three runs. Sign-off's design check refused it:

.. code-block:: text

   FAIL  design       12 of 14 items passed, 17 s
           fail bench/runs: 15 runs (at most 12)
           fail bench/inside: 32 places where the bench reaches inside the design: tb/quarry_mce_tb.sv:2896 dut.u_slice7, ...

The scenarios therefore run inside ``+test=axi`` and ``+test=live``, after a new power-on, and see the slices only through the top's ports. Each also runs alone by its name. On the RTL of a33d4ee each fails alone with its own line, and ``axi`` and ``live`` fail. On the mended RTL the twelve runs pass at both levels in 15.8 s. ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on the mended RTL:

======== ======================= ======================= ================ ================
Level    Mutants, all            Mutants, control        Lines            Branches
======== ======================= ======================= ================ ================
slice    29 of 30 (bar 26)       20 of 20 (bar 14)       100%             99.7%
top      28 of 30 (bar 26)       18 of 20 (bar 14)       100%             99.5%
======== ======================= ======================= ================ ================

The survivors are those listed in ``runs/function_checks.rst``: the tracker's ``entry_valid[1]`` in the slice, and at the top the tracker's ``write_word == map_read_word`` and ``notify_word == clear_word``, the bank buffer's ``bank_write[3]`` and the TAP synchronizer's ``test_mode`` arm.

Routed floorplan step of make signoff
-------------------------------------

``make signoff`` ran the routed slice's floorplan and scan check under the key ``floorplan.utilization``, which ``signoff/pending`` lists for CI's placed slice alone. Every miss of the routed check was therefore reported as open. The step now takes no key, since the routed slice meets 56%, and ``ROUTED_SLICE`` names the database that it reads.

Shown on slice-14's routed database (the ECO stage's), with the step function of ``scripts/signoff.sh`` and ``make check-floorplan-routed``, and on a copy of it with bank 0 turned from MY to R0 by ``scripts/check_floorplan_bad.tcl``:

.. code-block:: text

   pass  floorplan (6 s)
   ok   utilization 0.557 against 0.56 +/- 0.03
   check_floorplan: quarry_slice meets its floorplan and scan targets
   FAIL  floorplan-routed-bad (7 s)
   MISS u_bank0.u_macro is R0, expected MY
   check_floorplan: 1 miss(es) in .../bad_routed.odb

Slice-14
--------

``make final-slice views-slice THREADS=12`` from an empty build folder at commit 64689cb. Synthesis gave 24,837 cells (24,879 in slice-13). Placement, the tree and global routing came out close to slice-13, and detailed routing ended with no violation:

.. code-block:: text

   stage 04_place: worst setup slack 56.1 ps, tns 0.0 ps, utilization 0.485, 26181 cells, 8.7% SLVT
   stage 05_cts: SS setup 2.1 hold 11.9 ps, FF setup 218.4 hold 8.4 ps, core_clk ss latency 388.3 skew 34.0 ps
   stage: global route overflow 0
   stage 06_groute: SS setup 0.1 hold 16.2 ps, FF setup 161.9 hold 10.0 ps, utilization 0.555, 30542 cells
   stage: detailed route violations 0
   stage: routed: SS setup -23.1 hold 9.5 ps, FF hold -6.8 ps

The routed slice missed setup by 23.1 ps at ``u_bist.compare_banks_reg/D``, on a path from ``core_reset`` (450 ps of input delay) through the reset net's ``BUFx16f`` at (83.9, 82.6) um to an ``AND3x1`` at (7.9, 96.1) um, beside bank 0's BIST write register that feeds its other input, and back through three wire buffers to the register at (83.0, 34.3) um. The wires into the AND3 and into the register took 95.8 ps and 55.6 ps. In slice-13 the routed slice had +21.9 ps. The ECO's ``repair_timing`` read the path at -22.6 ps, at +5.3 ps after seven iterations on the estimated wires of its edits, went on without gain for 400 iterations and then stopped on GRT-0703, which ended the stage (commit 19ffd03 has the first attempt's lines).

Two mends followed, in commit 19ffd03. The slice's ECO keeps what a stopped repair did and routes it, as the top's ECO has since top-9. The final stage gives the cells on the worst paths of every endpoint that still misses setup the next faster flavour, with the same footprint, while every path through them keeps 20 ps of hold. On the routed database alone this took the path to +3.5 ps with 25 swaps. With both, the ECO ended at -14.4 ps and the final stage at +12.3 ps:

.. code-block:: text

   stage: open: repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose stopped: GRT-0703
   stage: detailed route violations 0
   stage 06_eco: SS setup -14.4 hold 7.5 ps, FF setup 143.8 hold -1.0 ps, utilization 0.557, 30652 cells
   stage: eco: 110 cells added, 346 nets rerouted, 26.6 min
   stage: 14 cells on paths that miss setup take a faster flavour, SS setup now 12.3 ps
   stage: 1 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now 6.5 ps
   stage 06_final: SS setup 12.3 hold 7.5 ps, FF setup 152.7 hold 6.5 ps

Sign-off's structure check then failed on that database: ``hold5160.A`` was undriven. The stopped repair had left ``hold5160`` (an ``HB4xp67`` of the global route stage's hold repair) with no signal pin connected, in the middle of an unbuffering move, while its former load was already joined to its former source. The final stage now removes every cell with no signal pin connected, before fill. Run again on the same ECO database, it removed ``hold5160`` alone, and the slice's Liberty views changed only in their area (9,975.484 to 9,975.382 um2), which still started the top again.

``signoff run signoff/quarry_slice.toml --record -j 3`` on slice-14, beside the top's build, wrote the slice's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 32 s
   PASS  slack        54 of 54 items passed, 673 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1513 s
   figures: ... synth_cells=24837 die_area_um2=14971 core_area_um2=14706 cell_area_um2=4195.6 power_mw=45.303
            setup_slack_ns=0.016829 hold_slack_ns=0.006502 timed_endpoints=33945 exceptions=4
   SIGNOFF PASS quarry_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================= =======================
Figure                              slice-13 (release 1.0)  slice-14
=================================== ======================= =======================
Cells at synthesis                  24,879                  24,837
Setup, hold (sign-off, ps)          +12.6, +7.6             +16.8, +6.5
Cell area (um2)                     4,204.8                 4,195.6
Virus power (mW, estimate)          45.6                    45.3
IR drop VDD, VSS (estimate)         0.27%, 0.27%            0.27%, 0.27%
Worst slew (ps)                     316.4                   304.2
Port registers, widest spread (ps)  16.5 (FF)               14.0 (FF)
Clock slew at TT (ps)               37.7                    35.1
Insertion at SS (views, ps)         277.7                   286.3
=================================== ======================= =======================

DRC ran on 36 of the die's 165 windows with no violation. A run with ``--record`` is not a release run, so the release bars wait for ``make signoff``.

The global route stage was changed after slice-14 was built (commit 69ee52c, for the top's routed clock balance, which the slice does not run), so the slice's stamps from global route on differ from that commit's inputs, and the next ``make`` builds those stages again. The top was built on slice-14's views with ``make -o build/quarry_slice/06_groute.odb``.

Top-15
------

``make final-top views-top THREADS=12`` on slice-14's views. Synthesis gave 21,862 cells (21,874 in top-L), and placement and the tree came out close to top-L:

.. code-block:: text

   stage 04_place: worst setup slack 8.3 ps, tns 0.0 ps, utilization 0.093, 37381 cells, 0.7% SLVT
   stage 05_cts: SS setup 9.6 hold 7.8 ps, FF setup 189.4 hold 2.0 ps, core_clk ss latency 723.0 skew 39.5 ps

The global route stage stopped in ``repair_design`` on EST-0104 (inconsistent parasitics state). Its routed clock balance had changed the tree in each of its three passes (10, 88 and 1 leaf delay buffers), so that the loop ended on an estimate from the global route, and the stage read the SDC again and estimated once more from the global route, as it stood. A copy of the stage on top-15's tree database, stopped at ``repair_design`` and run three ways at one thread, gave the same three passes, and:

================================================================ ===========
Before the SDC is read again                                     Result
================================================================ ===========
nothing (the stage as it stood)                                  EST-0104
a timing query (``report_worst_slack``)                          EST-0104
an estimate from placement (``estimate_parasitics -placement``)  no error
================================================================ ===========

The stage now estimates from placement there (commit 69ee52c), and global routing passed:

.. code-block:: text

   stage: global route overflow 0
   stage 06_groute: SS setup 8.8 hold 21.8 ps, FF setup 191.1 hold -1.4 ps, core_clk ss latency 813.8 skew 53.0 ps,
                    cfg_clk ss latency 727.0 skew 106.0 ps, utilization 0.111, 44421 cells

Detailed routing ended with no violation. The ECO took the cluster ready and notify pins of the slices to their hold target with its chains (61 cells), mended 110 nets over the slew limit, added 70 delay cells where repair left hold misses, and routed every signal net again with no violation. Every chain met its target, and neither repair stopped. The final stage swapped no cell for setup and one chain cell for hold:

.. code-block:: text

   stage: routed: SS setup 10.2 hold 24.2 ps, FF hold -13.1 ps
   stage: hold: 61 cells ahead of the slices' ready and notify pins
   stage: 110 nets over the slew limit: 50 drivers resized, 80 buffers added
   stage: hold: 70 delay cells ahead of endpoints that repair left
   stage 06_eco: SS setup 36.4 hold 24.7 ps, FF setup 193.0 hold 3.6 ps, core_clk ss latency 795.7 skew 88.0 ps,
                 cfg_clk ss latency 662.7 skew 109.1 ps, utilization 0.112, 44881 cells
   stage: eco: 460 cells added, 2754 nets rerouted, 44.2 min
   stage: 0 cells on paths that miss setup take a faster flavour, SS setup now 36.4 ps
   stage: u_slice6/cluster_notify_page[9]: hold 20.0 ps at FF, now 21.3 ps, setup 186.0 ps at SS
   stage 06_final: SS setup 36.4 hold 24.7 ps, FF setup 193.0 hold 3.6 ps
   stage: quarry_mce.lib written, core_clk latency 780.4 ps at SS

Against top-L (release 1.0, final stage +22.2 ps and +3.9 ps) the top's own setup is 14.2 ps better and its hold at FF 0.3 ps worse, in the flow's timing. The skew of ``core_clk`` at the top's own registers rose from 59.9 to 88.0 ps at SS (``make clock-report``), within the port spread, which stays under 50 ps at every port register (widest 18.1 ps).

Tolerated skew between the clock pins
-------------------------------------

``make clock-skew`` on top-15 times the register-to-register paths between ``core_clk`` and ``cfg_clk`` with the sign-off SDCs of each mode, one corner a session. Its first form took every path between the two clocks, ports included, and multiplied a slack already in ps by the time unit, so it printed figures of 10^15 ps. It now takes registers alone and the slack as read. The func and mbist figures are equal, and shift differs only in setup:

.. code-block:: text

   func SS cfg_clk to core_clk setup +67.4 ps, from bist_request_reg/QN to macro_done[24]_reg/D
   func FF cfg_clk to core_clk hold +3.8 ps, from access_write_data[4]_reg/QN to config_write_data[100]_reg/D
   quarry_mce tolerates cfg_clk up to 67.4 ps late and 3.8 ps early at its pin

The integration notes (Clocks) give the table by corner. A ``cfg_clk`` that arrives early by more than 3.8 ps at FF breaks hold on the bridge's write data into the configuration bus, so the window is narrow on that side.

Checks on slice-14 and top-15
-----------------------------

The project's own checks that need no sign-off report ran on the two layouts, each beside its bad twin:

=============================== ============================================================= ======================================
Check                           slice-14 and top-15                                           Bad twin
=============================== ============================================================= ======================================
``make flat-timing``            setup +11.6 ps at SS, hold +3.2 ps at FF and +7.7 ps at SS,   fails without the slice's parasitics
                                func, shift and mbist (signoff-2: +3.3 and +3.5 ps)           (-67.2 ps of hold)
``make scan-sim``               4 slice and 8 top chains shift with no mismatch               fails on swapped chains
``make four-state``             no control output unknown after any reset                     fails on an unreset ``drain_valid``
``make slvt-share``             9.1% of the slice's cells, 1.3% of the top's                  fails on a slice swapped to SLVT
``make ir-split``               VDD 7.88 mV, VSS 13.70 mV at 1.25 times, against 15.75 mV     fails at four times the slice power
``make clock-report``           every port register within 50 ps of its clock's mean          (a report)
``make clock-skew``             67.4 ps late, 3.8 ps early                                    fails with no routed top (a report)
=============================== ============================================================= ======================================

Flat timing gains 8.3 ps of setup over signoff-2 and loses 0.3 ps of hold. Its worst hold is at slice 2's notify pages, as before, and its worst setup moved from the ready port of slice 7 to ``u_slice4/u_registers.clears_skipped[0]_reg``.

``signoff run signoff/quarry_mce.toml --only slack,clocks,electrical,corners,parasitics,structure -j 6`` on top-15 (49 min) passed all six: setup +36.5 ps and hold +3.6 ps in every mode and corner (signoff-2: +21.5 and +3.9 ps), worst slew 319.8 ps at SS against 320 ps, every port register within 50 ps of its clock's mean (widest 18.1 ps, ``core_clk`` at SS), clock slew at TT 36.5 ps.

The checks above were run by hand before any ``make signoff`` of the new layouts. The top's whole command (so its IR drop, DRC, LVS, gate-level simulation, equivalence and crossings), the slice's release bars, ``make sram-power`` and the hand-off set first ran in run signoff-3.

Sign-off of release 1.2
-----------------------

Run signoff-3, one ``make signoff`` at commit 62102b9 on slice-14 and top-15, gives SIGNOFF PASS at the slice with the release bars and SIGNOFF OPEN at the top on its IR ``tool:`` row alone, the verdicts of release 1.0, and every project check and bad twin passes (``runs/make_signoff.rst``). Its global route stage rebuilt the slice's ``06_groute.odb`` byte for byte, so no later stage ran. Release 1.2 is commit 62102b9.
