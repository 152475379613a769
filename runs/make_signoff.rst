Whole sign-off runs (make signoff)
===================================

Run signoff-1 at commit d610de8
-------------------------------

``make signoff`` (``SIGNOFF_CORES=10 THREADS=8``) ran in a clean clone of commit d610de8 whose ``build/`` linked to the cache that holds slice-13 and top-12. Every stage stamp of both levels equalled the content of that commit's inputs, so no stage ran again and only the GDS were streamed. The databases are therefore those of slice-13 (``make`` at commit dff7054, final stage again at 0e142c7) and top-12 (stages up to routing at 3e065cb, ECO at 5a9a718, final stage at 0e142c7). The clone had no locked limits beside it, so the lock check had nothing to compare (N/A). The run took about 3 h 50 min:

.. code-block:: text

   pass  layouts (57 s)
   pass  signoff-slice (1214 s)
   FAIL  signoff-top (7777 s)
   FAIL  record       22 of 24 items passed, 0 s
           fail excepted_endpoints: 1984, recorded as 1904 (within 0.02)
           fail exceptions: 20, recorded as 19 (within 0.02)
   OPEN  ir           0 of 2 items passed, 7302 s
   open  floorplan (4 s), listed in signoff/pending as floorplan.utilization
   open  flat-timing (1976 s), listed in signoff/pending as flat-timing
   signoff: 17 passed, 2 open, 1 failed
   SIGNOFF PASS quarry_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL quarry_mce (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure equals the earlier runs on the same databases: slice setup +12.6 ps, hold +7.6 ps, power 45.58 mW, IR 0.27% per rail; top setup +32.0 ps, hold +2.8 ps, power 376.8 mW, 0 DRC violations in the 357 windows drawn, LVS clean. The project's scripts gave the figures of top-12's record (``runs/top_fourth_pass.rst``): scan shift through 4 slice and 8 top chains, four-state, SLVT share 10.4% and 1.3%, SRAM floors, grid-only IR split at 7.97 and 13.40 mV, bump table and clock report pass, and each bad twin fails as it must.

The top's only failure is its record. Top-12's figures were recorded before the false path on the scan inputs in func and mbist was replaced by a 10 ns bound without a hold check, which counts as one more exception over 80 more endpoints. ``signoff run signoff/quarry_mce.toml --only exceptions --record -j 4`` on the same build (85 min) renewed those two figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5102 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=20 excepted_endpoints=1984 max_delays_ns=11
 The top's IR stays a ``tool:`` row. It was tried again in this run and reads the same 4.14% and 4.10%, because sign-off still draws each slice's current at one point.

Not run in signoff-1: the stages themselves, since no input had changed, and the release bars, which ``scripts/signoff.sh`` now adds at a level with no pending row of its own.

Release bars of the slice
-------------------------

``signoff run signoff/quarry_slice.toml --release -j 5`` ran on the same build from a clean clone of commit e6f22df placed beside the locked limits, so that the lock check compared them (34 min):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Run signoff-2 at commit aa7b9b3, the release candidate
------------------------------------------------------

``make signoff`` ran in a clean clone of commit aa7b9b3, placed beside the locked limits, with ``build/`` linked to an empty cache folder, so every stage of both levels ran from the RTL. Commit aa7b9b3 pins 12 threads a stage and runs the slice's command and the floorplan check beside the top's build, and the project's checks beside the top's command. It was started three minutes into a session of this machine, which ends after eight hours.

The slice was rebuilt from its RTL in 1 h 55 min. Every stage equals run slice-13: the synthesized netlist, the route guides, the routed and ECO databases and their SPEF, and the GDS, Liberty, LEF and netlist views are the same files byte for byte (the SPEF headers differ in their date alone). Detailed routing at 12 threads thus gives the same result as slice-13's 8 threads.

.. code-block:: text

   stage: detailed route violations 0                                         (43 min)
   stage 06_eco: SS setup 21.5 hold 15.1 ps, FF setup 184.7 hold 7.6 ps, core_clk ss latency 420.9 skew 26.1 ps,
                 core_clk ff latency 226.5 skew 27.4 ps, utilization 0.558, 30703 cells
   stage: eco: 150 cells added, 439 nets rerouted, 55.0 min
   stage: quarry_slice.lib written, core_clk latency 277.7 ps at SS
   pass  layouts-slice (6932 s)
   pass  floorplan (14 s)
   pass  floorplan-bad (5 s)
   pass  signoff-slice (2945 s)

The slice's command ran with the release bars, since the slice has no pending row, and compared the locked limits:

.. code-block:: text

   signoff run signoff/quarry_slice.toml --release -j 3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check now judges utilization on the routed slice, where the tree and the repairs are in (55.8% against 56% +/- 3%), and follows the hold buffers that repair puts into the chains (1279, 1280, 1279 and 1280 scan flops). On the placed slice, where CI runs it, utilization stays at 48.6% and its pending row stays.

The top was rebuilt from synthesis in 3 h 11 min, to the same files as run top-L. Synthesis (21,874 cells), placement (setup +94.4 ps), the tree (SS setup +23.5 ps, FF hold +2.7 ps) and global routing (SS setup +18.0 ps, FF hold -2.1 ps, no overflow) give top-13's stage lines, and the routed SPEF equals top-13's. The ECO read the same routed extraction as top-L, put in the same chains and cells, and the final stage made the same 7 swaps. The final database, the GDS, the Liberty views by corner and the LEF equal top-L's byte for byte.

.. code-block:: text

   stage: detailed route violations 0                                         (57 min)
   stage: routed: SS setup -2.9 hold 18.8 ps, FF hold -13.9 ps
   stage: hold: 30 cells ahead of the slices' ready and notify pins
   stage 06_eco: SS setup 30.2 hold 23.3 ps, FF setup 211.7 hold 3.9 ps, ... utilization 0.111, 44714 cells
   stage: eco: 264 cells added, 1439 nets rerouted, 63.4 min
   stage: 7 cells of the slice pin chains take a slower flavour
   stage 06_final: SS setup 22.2 hold 23.3 ps, FF setup 211.7 hold 3.9 ps, ...
   pass  layouts-top (11467 s)
   pass  handoff (234 s)
   pass  scan-sim (308 s)

Detailed routing and the ECO at 12 threads thus repeat top-13's 8 threads and top-L's 14. Since both levels equal slice-13 and top-L, the figures of their earlier records hold for signoff-2's build, and the run's own figures will replace them as its checks report.

The project's checks then began beside the top's command (``signoff run signoff/quarry_mce.toml -j 9``, with no release bars since the top has a pending row):

.. code-block:: text

   pass  scan-sim-bad (183 s)
   pass  four-state (131 s)
   pass  four-state-bad (116 s)

The session's end stopped the run about 5 h 40 min after its start, with the top's command and ``make flat-timing`` in progress. The top's command and the rest of the checks are therefore not yet run in signoff-2. A second ``make signoff`` in the same clone at the same commit finds every stage of both levels up to date by its content stamps, runs the slice's command again and then the rest, and gives the run's summary line.

The second invocation ran ``make signoff`` in the same clone at the start of the next session (log lines in the order they ended). Every stage of both levels was up to date by its content stamp, so nothing was rebuilt, and the slice's command ran again before the top's:

.. code-block:: text

   pass  layouts-slice (1 s)
   pass  floorplan-bad (4 s)
   pass  layouts-top (4 s)
   pass  floorplan (12 s)
   pass  signoff-slice (2349 s)
   pass  handoff (221 s)
   pass  scan-sim (281 s)
   pass  scan-sim-bad (141 s)
   pass  four-state (121 s)
   pass  four-state-bad (128 s)
   pass  flat-timing (2075 s)
   pass  flat-timing-bad (524 s)
   pass  slvt-share (42 s)
   pass  slvt-share-bad (3 s)
   pass  sram-power (1 s)
   pass  sram-power-bad (1 s)
   pass  ir-split (955 s)
   pass  ir-split-bad (837 s)
   pass  bumps (0 s)
   pass  bumps-bad (1 s)
   pass  clock-report (235 s)
   pass  signoff-top (6697 s)
   signoff: 22 passed, 0 open, 0 failed, 9047 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quarry_mce (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The top's command (``signoff run signoff/quarry_mce.toml -j 9``, without the release bars since the top has a pending row) passes every check but IR, and its record compares 24 figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3266 s
   PASS  drc          3 of 3 items passed, 4484 s
   PASS  power        5 of 5 items passed, 5092 s
   PASS  clocks       33 of 33 items passed, 5809 s
   OPEN  ir           0 of 2 items passed, 6672 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   ir drop/VDD fail 4.1422 % (at most 2), 26.1 mV at u_slice3 (529.995, 205.626)
   ir drop/VSS fail 4.1022 % (at most 2), 25.8 mV at u_slice4 (79.995, 61.517)

Its figures equal top-L's: setup +21.5 ps at SS, hold +3.9 ps at FF, 377.0 mW of virus power, no DRC violation in the 357 windows drawn, LVS clean, 28 of 30 mutants caught. The IR check, a ``tool:`` row, was thus tried again and reads the same drop at the points where it draws each slice's current. The project's checks give the figures of top-L and slice-13 too: flat setup +3.3 ps at SS and hold +3.5 ps at FF in every mode, SLVT share 10.4% and 1.4%, every SRAM at its floor or above, the grid-only split at VDD 7.97 mV and VSS 13.30 mV at 1.25 times virus power, and every clock's port registers within 50 ps of their mean at SS, TT and FF.

Signoff-2 is therefore the run of release 1.0 at commit aa7b9b3. The slice is signed off and the top is not, on its IR row alone. Run in one invocation, ``make signoff`` would take about 7 h at 12 threads a stage: 5 h 7 min of layouts, then the top's command (1 h 52 min) beside the project checks (1 h 33 min in a row).

Not run in signoff-2: ``make notify-latency`` and ``make ir-maps``, which came after the release commit. Both ran on the release's RTL and sign-off afterwards (``runs/function_checks.rst``, README). The top has no release-bar run, because it has a pending row.


Run signoff-3 at commit 62102b9, release 1.2
--------------------------------------------

``make signoff`` ran in the main checkout at commit 62102b9, with a clean tree, on the build folder that holds slice-14 and top-15. The global route stage had changed after slice-14 was built (commit 69ee52c), so its stamp no longer matched and the slice's global route ran again. It gave the same ``06_groute.odb`` byte for byte, and every later stage of both levels then matched its stamp, so no other stage ran:

.. code-block:: text

   stage 06_groute: SS setup 0.1 hold 16.2 ps, FF setup 161.9 hold 10.0 ps, core_clk ss latency 437.4 skew 53.6 ps, ...
   pass  layouts-slice (183 s)
   pass  layouts-top (2 s)
   pass  floorplan-bad (3 s)
   pass  floorplan (11 s)
   pass  signoff-slice (1784 s)
   pass  handoff (172 s)
   pass  scan-sim (239 s)
   pass  scan-sim-bad (122 s)
   pass  four-state (99 s)
   pass  four-state-bad (88 s)
   pass  notify-latency (17 s)
   pass  notify-latency-bad (17 s)
   pass  flat-timing (1366 s)
   pass  flat-timing-bad (295 s)
   pass  slvt-share (27 s)
   pass  slvt-share-bad (2 s)
   pass  sram-power (1 s)
   pass  sram-power-bad (0 s)
   pass  ir-split (567 s)
   pass  ir-split-bad (556 s)
   pass  bumps (0 s)
   pass  bumps-bad (1 s)
   pass  clock-report (169 s)
   pass  clock-skew (266 s)
   pass  signoff-top (4629 s)
   signoff: 25 passed, 0 open, 0 failed, 6596 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN quarry_mce (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The databases judged are therefore slice-14 and top-15 (``runs/release_1_2.rst``). The routed floorplan step ran with no pending key and passed (55.7%). The slice's command ran with the release bars and compared the locked limits (lock 2 of 2, record 23 of 23). The top's command ran without them, since the top has a pending row, and its record compared 24 figures with ``runs/signoff.csv``, which then still held release 1.0's top figures, within 2%:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2247 s
   PASS  drc          3 of 3 items passed, 2914 s
   PASS  clocks       33 of 33 items passed, 3872 s
   OPEN  ir           0 of 2 items passed, 4376 s
           fail drop/VDD: 4.1124 % (at most 2), 25.9 mV at u_slice3 (529.995, 205.626) [open: tool: ...]
           fail drop/VSS: 4.0776 % (at most 2), 25.7 mV at u_slice4 (79.995, 61.517) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 4617 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s

The verdicts equal those of signoff-2 (release 1.0) at both levels. The figures against signoff-2:

======================================== ======================= =======================
Figure                                   signoff-2 (1.0)         signoff-3 (1.2)
======================================== ======================= =======================
Slice setup / hold                       +12.6 / +7.6 ps         +16.8 / +6.5 ps
Slice virus power, IR drop               45.58 mW, 0.27%         45.30 mW, 0.27%
Top setup / hold (slices by their views) +21.5 / +3.9 ps         +36.5 / +3.6 ps
Top worst slew                           312.2 ps                319.8 ps
Top port registers, widest               14.7 ps                 18.1 ps
Die virus power                          377.0 mW                374.8 mW
Top IR drop at the slices' points        4.14% / 4.10%           4.11% / 4.08%
Top IR drop at the top's own cells       2.44% / 3.05%           2.42% / 3.03%
Flat setup / hold                        +3.3 / +3.5 ps          +11.6 / +3.2 ps
Grid-only split at 1.25 times            7.97 / 13.30 mV         7.88 / 13.70 mV
SLVT share, slice / top                  10.4% / 1.4%            9.1% / 1.3%
Mutants, top                             28 of 30, 18 of 20      28 of 30, 18 of 20
DRC, LVS                                 0 in 357 windows, clean 0 in 357 windows, clean
======================================== ======================= =======================

The IR check, a ``tool:`` row, was thus tried again with signoff 1.6d and reads a drop 0.03 points lower, since each slice now draws 45.3 mW. The top's own worst cells are fillers in the south edge band below slice columns 3 (VDD, 15.3 mV at (530.3, 6.8)) and 0 (VSS, 19.1 mV at (76.5, 6.5)), read from the check's voltage files. Every SRAM sits at its floor or above (banks 6.84 mW, map 7.01 mW), and scan shifts through the 4 slice chains (1,279 and 1,280 flops) and 8 top chains (786 and 787 flops) with no mismatch.

Not run in signoff-3: the stages after the slice's global route, which were up to date by their content stamps (their own runs are slice-14 and top-15), and ``make ir-maps``, which ran afterwards on its sign-off reports and drew the maps ``runs/pictures/ir_final_*.png``. The run used the main checkout and its build folder, not a clean clone on an empty folder as in signoff-2, so the whole chain from an empty folder has run only for release 1.0.

The top's figures in ``runs/signoff.csv`` were then renewed from the same build by ``signoff run signoff/quarry_mce.toml --record -j 12`` (82 min), which gave the verdict and figures of signoff-3's top run:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3799 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=21862 cell_area_um2=5100.5 wire_length_um=5.8946e+05 power_mw=374.8 setup_slack_ns=0.036535 hold_slack_ns=0.003593 ...
   SIGNOFF OPEN quarry_mce (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures there are those of slice-14's own record run, which signoff-3's slice run matched (23 of 23).
