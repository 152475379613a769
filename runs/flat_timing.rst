Slice views by corner and flat timing
=====================================

Both parts were run on the routed data of slice-6 and top-8, with no layout rebuilt. The top is now timed with the slice's own view at each corner, and ``make flat-timing`` now times both levels flat in every mode.

Slice views by corner
---------------------

The flow writes a timing view of the slice at each corner, one ``openroad`` session a corner (``quarry_slice.lib`` at SS, ``quarry_slice_tt.lib`` and ``quarry_slice_ff.lib``). The clock-to-output of ``cluster_request_valid`` at its smallest load is 432.6, 318.2 and 253.0 ps in the three views, so each view carries its own corner. The flow's stages that load corners already read the view of each corner (``read_corner_views``), and ``make clock-report`` reads the view of the corner it reports.

Sign-off read only the SS view, and the top's SDC made up for the other corners with a derate of 0.90 early and 1.10 late on the slices. The ``[[macro]]`` entry of ``quarry_slice`` now names all three views by role, and the extra derate is gone, so the slices carry the 5% of every other cell. ``signoff validate`` accepts the configuration, and the ``sdc`` and ``corners`` groups pass.

``signoff run signoff/quarry_mce.toml --only timing`` on top-8, worst slack in ps:

========= ======= ====================== ====================== =====================================
Mode      Corner  Setup, before / after  Hold, before / after   Hold at the slice pins, after
========= ======= ====================== ====================== =====================================
func      SS      -238.8 / -238.8        +16.4 / +16.4          +68.8
func      TT      -81.5 / -81.5          +2.4 / +9.7            +40.3
func      FF      +2.3 / +2.3            -34.9 / +4.6           +25.5
shift     SS      +40.9 / +40.9          +16.4 / +16.4          +68.8
shift     TT      +261.4 / +261.4        +2.4 / +9.7            +40.3
shift     FF      +385.4 / +385.4        -34.9 / +4.6           +25.5
mbist     SS      -238.8 / -238.8        +16.4 / +16.4          +68.8
mbist     TT      -81.5 / -81.5          +2.4 / +9.7            +40.3
mbist     FF      +2.3 / +2.3            -34.9 / +4.6           +25.5
========= ======= ====================== ====================== =====================================

The 316 hold misses at FF on the slice pins are gone, because the FF view's hold time at ``cluster_request_ready`` is 115.9 ps where the SS view asks for 176.6 ps. The worst hold at FF is now ``config_write_data[120]_reg`` inside the top. Setup is unchanged, as the worst setup path (``drain_ready`` into ``u_drain_node6.u_main_gate``) does not pass a slice. The run still ends open on that setup miss and on the clock and slew misses that were already pending.

Flat timing
-----------

``make flat-timing`` had read -829.3 ps of setup at SS and -481.9 ps of hold at FF. Both came from the script, not from the design. The script read the top's SDC before it set ``::clock_tree_built``, so ``at_mean_arrival`` returned the bare clock and every port budget counted from the ideal edge, while the registers were clocked by the propagated tree:

.. code-block:: text

                         0.0    0.0   clock core_clk (rise edge)
                       864.8  864.8   clock network delay (propagated)
                 23.6    0.0  864.8 ^ drain_first_reg/CLK (SDFHx1_ASAP7_75t_L)
                 54.4    1.5 1249.3 v drain_first (out)
                         0.0 1000.0   clock network delay (propagated)
                      -550.0  420.0   output external delay
                             -829.3   slack (VIOLATED)

The hold miss is the same error seen from the input side: ``cluster6_request_ready`` was launched at 0 ps and reached a register clocked at 546.6 ps. The script now sets the flag and propagates the clocks before the SDC is read, prints the register that each clock's budgets count from, and fails if a clock has none or a register clock pin has no clock. It also derates the SRAMs by 10% as the slice's own SDC does, which the top's SDC cannot do, and it times every mode, setup and hold at SS and hold at FF. Each session still checks that both netlists link with eight slices, and that every driver with a load is annotated once the top's SPEF and each slice's SPEF under ``-path u_sliceN`` are read. 1,827 drivers without a load are unannotated, as before.

In shift mode a first run left 27,793 of the 47,362 register clock pins without a rising edge, because OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1 while its clock arcs carry a ``when``. The script now reads the kit's flop files from run-time copies without that ``when`` on the gate's two clock arcs, which is how sign-off reads them too. Shift mode then counts its budgets from the same register as ``func`` (761.6 ps mean at SS, against 754.5 ps on the registers that the first run saw), and its worst hold moved from -19.2 to -14.8 ps at SS and from -27.8 to -26.1 ps at FF.

Flat results on slice-6 and top-8, worst slack in ps:

========= ======= ============================================ ============================================
Mode      Corner  Setup                                        Hold
========= ======= ============================================ ============================================
func      SS      -178.7, ``u_drain_node6.u_main_gate`` ENA     -14.8, ``u_slice6/u_requester.skid_valid_reg``
func      FF                                                   -26.1, same register
shift     SS      +100.9                                       -14.8, same register
shift     FF                                                   -26.1, same register
mbist     SS      -178.7, ``u_drain_node6.u_main_gate`` ENA     -14.8, same register
mbist     FF                                                   -26.1, same register
========= ======= ============================================ ============================================

Before the fix the script timed ``func`` only and read -829.3 (SS setup) and -481.9 ps (FF hold).

What the flat result shows
--------------------------

The clock reaches every slice register through the top's tree and the slice's own tree, with no clock defined inside the slice. Arrivals are taken midway between early and late, as the port budgets count them:

=============================================== ================ ================
Figure (ps)                                     SS               FF
=============================================== ================ ================
Top registers, mean arrival                     818.9            522.4
Top's driver of each slice clock pin            451.6 to 502.2   292.5 to 328.9
Slice registers, mean arrival                   735.0 to 782.9   467.3 to 501.4
Slice registers less that driver                280.5 to 283.4   172.3 to 175.0
Midpoint of the view's clock tree paths         324.6            209.7
All registers, mean arrival                     761.6            485.9
``u_slice6`` skid register, flat                787.0            508.1
``u_slice6`` driver plus that midpoint          826.8            538.6
=============================================== ================ ================

The top's tree balances each slice pin against the midpoint of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``. The slice's registers spread over about 215 ps at SS with a few late ones, so that midpoint lies 41 to 44 ps (SS) and 35 to 37 ps (FF) after their mean. The slice pins of the four columns also lie 50 ps apart after routing. The slices' registers therefore run 36 to 84 ps ahead of the top's at SS. Sign-off of the top counts its budgets from the top's registers alone, but the flat mean is dominated by the 40,984 slice registers and lies 57 ps earlier, which takes the same from the hold margin of every input path into a slice. This accounts for most of the difference at ``cluster6_request_ready`` between the top's +68.8 ps and the flat -14.8 ps at SS. The remaining 26 ps lies between the view's hold arc and the flat path and was not traced.

The other flat setup misses at SS are ``scan_in`` paths into slice scan inputs (-141.3 ps into ``u_slice4``, whose top net reaches the slice with 515 ps of slew) and paths from ``capture_start[0]_reg`` into ``u_slice0`` (-41.8 ps), where the slice's early clock counts against setup.

The fix belongs to the top's clock script. It should balance the slice pins against the slices' mean register latency (about 282 ps at SS), not the midpoint of the view's range, and the columns must be balanced again after routing.

Bad input
---------

``make flat-timing-bad`` cuts the slice's SPEF after its first net and must fail. It did, on the final script, in every mode and corner:

.. code-block:: text

   FAIL 227688 drivers without parasitics at SS, such as u_slice0/_23456_/Y
   FAIL 4347 drivers with loads missing from their parasitics at SS, such as _15510_/Y

Not run
-------

Only the ``timing`` group of sign-off was run. The layouts were not rebuilt, so no flow stage has run with the SDC that lacks the slice derate, and the views of later slice runs were not used. Flat timing was not run at TT.

Slice-10 in top-9
-----------------

``bash scripts/flat_timing.sh --modes func`` on the routed slice-10 and top-9 (top-9 without its ECO):

.. code-block:: text

   data: core_clk budgets from u_slice6/u_tracker.entry_data[2][45]_reg/CLK, mean arrival 754.3 ps
   FAIL flat setup in func at SS: worst slack -61.8 ps at drain_header[20]_reg/D
   FAIL flat hold in func at SS: worst slack -8.9 ps at config_write_data[71]_reg/SI
   FAIL flat hold in func at FF: worst slack -43.0 ps at config_valid[3]_reg/D

The setup miss is the ``drain_ready`` path that the top's own sign-off also misses (-104.1 ps there, whose budget counts from the top's registers alone). The FF hold miss is the top's own ``config_valid`` path. Shift and mbist were not run on this pair.

Scan inputs in func and mbist
-----------------------------

The top's constraints (commit 96ce423 and after) give the scan inputs no setup or hold check in func and mbist. The flat script now takes that exception away in those modes and lists every endpoint of a path from ``scan_in``. Its first form asked for no path at all, and failed on the placed databases of slice-12 and the top (22 paths, such as to ``access_strobe[1]_reg/SI``), since OpenSTA keeps an SI pin's setup and hold checks whatever the SE pin holds, although their ``when`` conditions need SE high. The check now requires each endpoint to be an SI pin whose SE pin the case analysis holds at 0:

.. code-block:: text

   ok   40 endpoints from scan_in in func at SS, each an SI pin with SE held at 0
   ok   40 endpoints from scan_in in func at FF, each an SI pin with SE held at 0

With ``scan_en`` held at 1 instead of 0 in a scratch copy of the constraints, the same data fails it, as it must:

.. code-block:: text

   FAIL 40 paths from scan_in in func reach a pin that is not a deselected SI, such as access_strobe[1]_reg/SI

Both runs were on placed databases with estimated parasitics (``make flat-timing`` before the top was routed), so their setup and hold figures are not results.


Top-12 on slice-13
------------------

``make flat-timing`` on the final netlists and parasitics of slice-13 and top-12 (final stage at commit 0e142c7), all three modes at SS and FF. Every path from ``scan_in`` ends at an SI pin with SE held at 0, 40 endpoints in func and in mbist. Hold is met everywhere (worst +2.8 ps at FF at ``stage_data[494]_reg/D``, as in the top's own timing); setup is met in shift (+81.7 ps) and misses by up to 4.6 ps at SS in func and mbist, at 14 registers inside ``u_slice7`` and ``u_slice3`` fed from ``cluster7_request_ready`` and ``cluster3_request_ready`` (``runs/top_fourth_pass.rst``, Flat timing of top-12). The earlier misses at ``drain_ready`` and at the ``config_*`` registers are gone.
