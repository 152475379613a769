# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice (run slice-12, after its ECO, which run slice-13 rebuilt identically) on its 140 x 106.92 um outline: banks 0 to 3 from west to east, column A between banks 0 and 1, column B between banks 2 and 3 with the dirty map at its north end, cluster pins on the north edge.

## State

The design is **not signed off** as a whole. The slice is. The release candidate is run signoff-2, one `make signoff` from a clean clone of commit aa7b9b3 with an empty build folder, beside the locked limits (`runs/make_signoff.rst`). It rebuilt the slice from its RTL to the same files as run slice-13, byte for byte, GDS and views included, and `signoff run --release` on that build gives SIGNOFF PASS for `quarry_slice` with the lock compared (29 checks). It then rebuilt the top from synthesis to the same final database, GDS and views as run top-L, byte for byte, in 3 h 11 min at 12 threads. The hand-off set, the scan shift and four-state simulations and their bad twins passed, and the session's end then stopped the run with the top's command and flat timing in progress. A second `make signoff` in the same clone takes every stage by its content stamp and runs the remaining checks. Release 1.0 will be named from that run once it has ended.

The top is not signed off. Its figures below come from run top-L on slice-13's views (`runs/top_seventh_pass.rst`): stages up to routing by `make` at commit e5a8c99 (top-13), the ECO at commit dbbc1d7 and the final stage at commit 6ae4c7d. The ECO puts delay chains ahead of the slices' cluster ready and notify pins, and the final stage trims them where they fell short. `signoff run signoff/quarry_mce.toml --record` on top-L passes 28 checks in one run and ends SIGNOFF OPEN on IR alone, a `tool:` row (below). Flat timing across both levels is met in func, shift and mbist at SS and FF, by +3.3 ps of setup and +3.5 ps of hold.

Slice figures come from signoff-2, which equal those of slice-12 and slice-13, and top figures from top-L's sign-off, stage logs and project checks unless the table names another run. A clean clone of commit aa7b9b3 passed `.ci/run` with an empty HOME (9 of 9 steps). Runs are listed in `runs/table.csv` with a record of each beside it, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | 33.76 | bench `+test=virus` |
| Drain page time, every slice busy | at most 16 cycles | 16.00, also with `drain_ready` toggling before | bench `+test=virus`, `+test=drain_toggle` |
| Notify to dirty bit seen by the walker | at most 5 cycles | a notify up to 6 cycles after `freeze_acknowledge` is still recopied | bench `+test=notify_stream` (`notify_window_cycles`) |
| Back-to-back updates to one map word | forwarded in one cycle | a pair 5 and 6 cycles after `freeze_acknowledge` both recopied | bench `+test=notify_stream` (`map_forward_window_cycles`) |
| BIST done and fail per macro, AXI4-Lite and TAP | all 40 macros | fail on exactly the two faulted macros, done on all 40, on RTL and on the slice's synthesized and final netlists | bench `+test=bist_fail`, slice gatesim |
| Slice cells at synthesis (`DESCRIPTOR_ENTRIES` 24) | 24,000 (estimate) | 24,879 | slice-10 |
| Top cells of its own at synthesis | 15,000 (estimate), 20,942 planned | 21,874 | top-12 |
| Slice outline | at most 15,000 um2 | 14,971 um2 (140 x 106.92 um) | slice-10 sign-off |
| Slice utilization | 56% | 55.8% on the routed slice (48.6% placed, before the tree and repairs) | signoff-2, `make check-floorplan-routed` |
| Setup and hold, every mode, slice | not negative | +12.6 ps / +7.6 ps | signoff-2 slice sign-off |
| Port budgets at the slice pins (cluster 400, drain 550, freeze 500 ps) | met | met in every mode and corner | signoff-2 slice sign-off, slack |
| Port registers within 50 ps of the mean clock, slice | every corner | all within (16.5 ps) | signoff-2 slice sign-off, clocks |
| Clock-pin slew at TT, slice | at most 60 ps | within (37.7 ps) | signoff-2 slice sign-off, clocks |
| Slew, slice | at most 320 ps | within (worst 316.4 ps) | signoff-2 slice sign-off |
| Static IR drop at virus power, slice | 0.4% of 0.63 V | VDD 0.27%, VSS 0.27% (estimate); 0.68% and 0.71% on the earlier grid | signoff-2 slice sign-off; slice-10 sign-off |
| Virus power, slice | | 45.6 mW (estimate) | signoff-2 slice sign-off |
| DRC, LVS, equivalence, gate-level simulation, crossings, slice | pass | pass | signoff-2 slice sign-off |
| Mutants caught, coverage, slice | 26 of 30 and 14 of 20, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.7% | signoff-2 slice sign-off |
| Mutants caught, coverage, top | 26 of 30 and 14 of 20, 90% | 28 of 30, 18 of 20; lines 100%, branches 99.5% | top-L sign-off |
| Top outline | at most 174,000 um2 | 173,408 um2 (650.05 x 266.76 um) | top-L sign-off, goals |
| Setup and hold, every mode, top | not negative | +21.5 ps / +3.9 ps (func, shift and mbist at SS, TT and FF, slices by their views) | top-L sign-off, slack |
| Port registers within 50 ps of the mean clock, top | every corner | all 606 core_clk, 112 cfg_clk and 9 tck port registers within, widest 14.7 ps (core_clk at SS) and 27.4 ps (cfg_clk at SS) | top-L sign-off, clocks |
| Slew, top | at most 320 ps | within (worst 312 ps) | top-L sign-off, electrical |
| Flat timing, slice-13 in top-L, func, shift and mbist | not negative | met: setup +3.3 ps at SS, hold +3.5 ps at FF and +15.3 ps at SS | `make flat-timing` (`runs/top_seventh_pass.rst`) |
| BIST done and fail per macro on the top's netlists | all 40 macros | pass on the synthesized and final netlists | top-L sign-off, gatesim |
| DRC, LVS, equivalence, gate-level simulation, crossings, top | pass | pass (DRC on 357 of 1,782 windows) | top-L sign-off |
| Static IR drop at virus power, top | 2.0% of 0.63 V | VDD 4.14%, VSS 4.10% at the slices' points (estimate), open as a `tool:` row; 2.44% at the top's own worst cell in top-12 | top-L sign-off, ir; top-12 sign-off |
| Grid-only IR drop of the top at 1.25 times | 2.5% (15.75 mV) | VDD 7.97 mV, VSS 13.30 mV | top-L final stage, `make ir-split` (`runs/ir_split.rst`, ir-split-6) |
| Virus power, die | | 377.0 mW (estimate) | top-L sign-off, power |
| SLVT share, slice / top | at most 35% | 10.4% / 1.4% (final) | `make slvt-share` on slice-13, top-L final stages |
| SRAM power floors in the virus power | 4 mW and 1.5 mW | every SRAM at its floor or above | `make sram-power` on slice-13's sign-off |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | `scripts/scan_shift_sim.sh --database` on the final databases of slice-13 and top-L |
| Per-rail IR maps | before and after | `runs/pictures/ir_signoff_slice_*.png` (slice-6), `ir_signoff_slice10_*.png` (slice-10), `ir_signoff_slice11_*.png` (slice-11); top before the grid fixes `ir_signoff_top_*.png` (top-8), after them `ir_signoff_top12_*.png` (top-12) | `scripts/ir_map.py` |
| Control outputs after every reset, `tck` stopped too | none unknown | none unknown | `make four-state` on top-12's synthesis |

## RTL changes after the freeze

The RTL was frozen at commit 508ed5c. Two changes followed at commit ac405eb, a third after run top-9 and two more after run top-11, each for a reason from a sign-off report or a listed weakness, and each with a bench run (design review rows DR-23 to DR-27):

- `drain_ready` reaches flops only. Run top-8 missed setup by 238.8 ps at SS from `drain_ready` into the enable of the last merge node's clock gate. That node's clock gates now open on registered state, and `drain_ready` only selects whether its output register holds. Bench `+test=drain_toggle`.
- The BIST done bits cross to `tck` from registers. A core reset in the middle of a run cleared the mask and the done bits at one edge, so their combinational mask could show a done bit of the voided run to the TAP. Bench `+test=bist_reset` (which cannot show the old glitch, since the simulations have no delays, and passes on both).
- A reset register per column. In run top-9 the single `core_reset_reg` in the east region missed setup by 134.9 ps at SS on global-route wires at the reset pins of the slices. Each column now has its own copy (`g_column[0].core_reset_copy_reg` to `g_column[3].core_reset_copy_reg`), loaded from the synchronizer and kept in synthesis, for its two slices and its merge node. Bench `+test=core_reset` and the full bench. Run top-11 is the first layout built on it.
- Select copies in the merge nodes (commit 39b76a5). In run top-11 the grant register of a merge node drove 290 mux selects along the spine and missed setup by 58.2 ps at SS after routing. Each 29-bit group of a beat now takes the grant, and in the inner nodes the skid's valid flag, from a register of its own, loaded with the same next value and kept in synthesis. An assertion compares every copy with its register in every bench run.
- A two-entry output buffer at the drain port (commits 296f52a, bf6b56e and 3886b96). With the earlier fix `drain_ready` still reached 288 hold selects through a buffer tree, whose spread left no room between its setup and hold bounds in top-11's ECO. The port node now writes its two entries in turn and shows the one that its read pointer names, so `drain_ready` reaches only the pointer and its copies, the count and the readies. The drain latency and page time are unchanged. The read pointer is copied for every 16 bits of the port, since the port's output paths now start at those copies and pass a mux. The floorplan packs the drain pins three tracks apart from the spine up and puts the node's two ready registers beside the `drain_ready` pin (commits 7120304 and 3e065cb). Bench `+test=drain_toggle`, `+test=backpressure` and `+test=virus`, with assertions on the count and pointers, and bench checks of the drain rules under any `drain_ready` pattern (commit 0f9a971).

## Constraints after the freeze

The top's scan ports are timed for data in shift mode only. In func and mbist `scan_en` is held low, so a scan input reaches only SI pins that the scan mux does not select, and `scan_out` is sampled only in shift (integration notes). The slice's timing view has no case analysis inside, so a 1 ns cycle timed its scan pins across 600 um of the die. In func and mbist the scan inputs therefore get the 10 ns scan cycle as a bound (`set_max_delay -ignore_clock_latency`) with no hold check, and `scan_out` a false path. The bound replaced a false path after top-12's sign-off: one chain there starts at a cfg_clk register straight from its scan input, whose budget counts from core_clk, and a false path left that crossing without a bound. In the flow's own mode the scan ports get the 10 ns scan cycle with their hold checks kept. `make flat-timing` shows that every path from `scan_in` ends at an SI pin whose SE is held at 0, in func and mbist (`runs/flat_timing.rst`, `runs/top_fourth_pass.rst`), which is also the reason of the crossing entry for the slices' scan inputs in `signoff/quarry_mce.toml`.

## Open

- Top sign-off. On top-L every check but IR passes in one run (State above), so the top is SIGNOFF OPEN, not PASS, and is not signed off.
- Flat timing is met on top-L by small margins (+3.3 ps of setup at the ready port of slice 7, +3.5 ps of hold at the notify pages of slice 2), after five attempts had missed (`runs/top_clock_context.rst`, `runs/top_fifth_pass.rst`, `runs/top_sixth_pass.rst`). The ECO's chains at the slices' ready and notify pins come from a table of chains measured on placement estimates on top-14's database, and the routed chains gave 2 to 6 ps less hold than that table, which the final stage's trim made up (`runs/top_seventh_pass.rst`). Signoff-2 rebuilt the top from synthesis with these scripts to the same database, but any change that moves the routes could ask for chains beyond the table. The global route stage of top-I also missed setup by 28.0 ps on one shift path, because the chain order takes the clocks by name and so runs one chain from the east region to the west end of the spine; top-13's route, on which top-L stands, did not meet it.
- Top IR drop, a `tool:` row, tried again on top-L with the same figures. Sign-off draws each slice's 45.6 mW at the slice's middle column and reads VDD 4.14% and VSS 4.10% there, and 2.44% at the top's own worst cell in the edge band under slice column 3, against 2.0%. The grid-only split check, which spreads each slice's current along its pins, passes on the same database (VDD 7.97 mV, VSS 13.30 mV at 1.25 times, against 15.75 mV) and stands in (`runs/ir_split.rst`).
- `make signoff` from an empty build folder (signoff-2) rebuilt both levels to the same files as slice-13 and top-L and passed the slice's command, then stopped at the session's end with the top's command (about 2 h 15 min) and flat timing in progress. The remaining checks wait for a second `make signoff` in the same clone, so release 1.0 is not yet named. `ROUTE_PAST_ENTRY` has been removed from the Makefile, and signoff-2 routed the top within both entry limits by `make`.
- `mend_hold` in `flow/quarry_mce/setup.tcl` applies its pin pattern after a query capped at the design's 500 worst endpoints, which is why top-14's margin missed the ready and notify pins. Top-L's chains do not use it, but a change there reruns every stage of the top, so it waits for the next full rebuild.
- `make handoff` (with `make views-top`), `make ir-split`, `make clock-report`, `make slvt-share` and the scan shift simulation ran on top-L, and the integration notes give its figures. `make sram-power` reads the slice's sign-off, which has not changed since slice-13, and was not run again.
- The floorplan check in CI reads the placed slice, where utilization is 48.6%, before the tree and repairs, so `floorplan.utilization` stays in `signoff/pending`. `make signoff` judges it on the routed slice, where it is 55.8% against 56% +/- 3%.
- `+test=bist_reset` cannot show the old done-bit glitch, because no simulation here has delays. The fix is structural and is checked by the crossing check, which now sees registers.
- A limit of the resizer, seen in slice-10's ECO: it stops on extracted parasitics (EST-0104) when `insert_buffer` follows a `replace_cell` or names every load of a net, so the slew rule orders its edits around it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros, written from their Liberty pins |
| `tb/` | self-checking testbench `quarry_mce_tb` and its reference model |
| `model/` | Murphi models of the dirty-tracking protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow's Tcl library and the per-block setup, floorplan and clock files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The required tools are `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS alone is sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs `rumur` from Debian's packages and installs it when it is missing.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, the floorplan and scan target check with its bad-input case, early sign-off of both levels, the bump table check and the notify latency bench, each with its bad-input case |
| `make bench` | builds the testbench with Verilator and runs the twelve runs of `design.json` |
| `make model` | runs both Murphi models (outside CI) |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-slice`, `make final-top`, `make signoff-layouts` | each level to GDS (the slice with its views), and both levels in order |
| `make signoff` | both levels from RTL to GDS at 12 threads a stage, `signoff run` at each level (the slice's beside the top's build), the hand-off set, and every project check with its bad twin (the floorplan check on the routed slice) |
| `make scan-sim`, `make four-state`, `make notify-latency`, `make ir-split`, `make flat-timing`, `make slvt-share`, `make sram-power` | the project's own checks, each with a `-bad` twin that must fail |
| `make clock-report` | insertion delay, skew and port-register spread of each level at SS, TT and FF |
| `make bumps-check`, `make bumps-check-bad` | the bump table (`scripts/bumps.py`) matches the top's outline and every slice sees one bump pattern |
| `make handoff` | both levels to GDS and the hand-off set of each level in `build/handoff/` (see the integration notes) |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
