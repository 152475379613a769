# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice of run slice-14, on the RTL of release 1.2, on its 140 x 106.92 um outline: banks 0 to 3 from west to east, column A between banks 0 and 1, column B between banks 2 and 3 with the dirty map at its north end, cluster pins on the north edge.

## State

Release 1.2 is commit 62102b9 (tag `release-1.2`). It mends three faults at the registers and status ports of release 1.0 (see RTL changes after the freeze), on layouts built again from that RTL in runs slice-14 and top-15 (`runs/release_1_2.rst`). Run signoff-3, one `make signoff` at commit 62102b9 on those layouts, gave the verdicts of release 1.0 (`runs/make_signoff.rst`):

- `quarry_slice` is signed off: SIGNOFF PASS with the release bars and the locked limits compared (29 checks).
- `quarry_mce` is **not signed off**: SIGNOFF OPEN, with 29 checks passed and the static IR drop `tool:` row open, tried again in this run.
- Every project check passed and each bad twin failed as it must: the floorplan on the routed slice, scan shift, four-state, notify latency, flat timing, SLVT share, SRAM floors, grid-only IR split, bump table, clock report, clock skew and the hand-off set.

The global route stage changed after slice-14 was built, for the top alone. In signoff-3 it rebuilt the slice's global route to the same database byte for byte, and every later stage of both levels was up to date. Signoff-3 ran in the main checkout on the build folder of slice-14 and top-15. Release 1.0 (commit aa7b9b3, run signoff-2) is the last release built by `make signoff` in a clean clone from an empty build folder.

A record run of the top on the same build then renewed its figures in `runs/signoff.csv`, so that file now holds release 1.2's figures at both levels. Clean clones of commits 62102b9 and fb81f47 passed `.ci/run` with an empty HOME (11 of 11 steps, `CI_CORES=8`, 17 and 16 min). Between them only documents, run records, `runs/signoff.csv` and the text of the IR row in `signoff/pending` changed, and after fb81f47 only this README. The table gives the figures of signoff-3 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | 33.76 | signoff-3, bench `+test=virus` |
| Drain page time, every slice busy | at most 16 cycles | 16.00, also with `drain_ready` toggling before | signoff-3, bench `+test=virus` and `+test=drain_toggle` |
| Notify to dirty bit seen by the walker | at most 5 cycles | 3 cycles from the notify's edge to the walker's map data; a notify up to 6 cycles after `freeze_acknowledge` is still recopied | signoff-3, `make notify-latency` and bench `+test=notify_stream` |
| Back-to-back updates to one map word | forwarded in one cycle | the second of two notifies on consecutive edges in the walker's data 3 cycles after its edge, as fast as one notify; a pair 5 and 6 cycles after `freeze_acknowledge` both recopied | signoff-3, `make notify-latency` and bench `+test=notify_stream` |
| BIST done and fail per macro, AXI4-Lite and TAP | all 40 macros | fail on exactly the two faulted macros, done on all 40, on the RTL and on the synthesized and final netlists of both levels | signoff-3, bench and gate-level simulation `+test=bist_fail` |
| Slice cells at synthesis (`DESCRIPTOR_ENTRIES` 24) | 24,000 (estimate) | 24,837 | signoff-3, structure |
| Top cells of its own at synthesis | 15,000 (estimate), 20,942 planned | 21,862 | signoff-3, structure |
| Slice outline | at most 15,000 um2 | 14,971 um2 (140.02 x 106.92 um) | signoff-3, goals |
| Slice utilization | 56% | 55.7% on the routed slice (48.5% placed, before the tree and repairs) | signoff-3, `make check-floorplan-routed` |
| Setup and hold, every mode, slice | not negative | +16.8 ps / +6.5 ps | signoff-3, slack |
| Port budgets at the slice pins (cluster 400, drain 550, freeze 500 ps) | met | met in every mode and corner | signoff-3, slack |
| Port registers within 50 ps of the mean clock, slice | every corner | all 1,454 within, widest 14.0 ps (FF) | signoff-3, clocks |
| Clock-pin slew at TT, slice | at most 60 ps | 35.1 ps | signoff-3, clocks |
| Slew, slice | at most 320 ps | worst 304.2 ps | signoff-3, electrical |
| Static IR drop at virus power, slice | 0.4% of 0.63 V | VDD 0.27%, VSS 0.27% (estimate) | signoff-3, ir |
| Virus power, slice | | 45.3 mW (estimate) | signoff-3, power |
| DRC, LVS, equivalence, gate-level simulation, crossings, slice | pass | pass (DRC on 36 of the 165 windows that the command draws) | signoff-3 |
| Mutants caught, coverage, slice | 26 of 30 and 14 of 20, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.7% | signoff-3 |
| Mutants caught, coverage, top | 26 of 30 and 14 of 20, 90% | 28 of 30, 18 of 20; lines 100%, branches 99.5% | signoff-3 |
| Top outline | at most 174,000 um2 | 173,408 um2 (650.05 x 266.76 um) | signoff-3, goals |
| Setup and hold, every mode, top | not negative | +36.5 ps / +3.6 ps (func, shift and mbist at SS, TT and FF, slices by their views) | signoff-3, slack |
| Skew between the `core_clk` and `cfg_clk` pins that the top tolerates | stated | `cfg_clk` up to 67.4 ps late and 3.8 ps early | signoff-3, `make clock-skew` |
| Port budgets at the top's ports (cluster 400, drain 550, freeze 500, AXI4-Lite 900 ps) | met | met in every mode and corner | signoff-3, slack |
| Port registers within 50 ps of the mean clock, top | every corner | all 606 `core_clk`, 112 `cfg_clk` and 9 `tck` port registers within, widest 18.1 ps (`core_clk` at SS) and 11.1 ps (`cfg_clk` at SS) | signoff-3, clocks |
| Slew, top | at most 320 ps | worst 319.8 ps | signoff-3, electrical |
| Flat timing, both levels, func, shift and mbist | not negative | setup +11.6 ps at SS, hold +3.2 ps at FF and +7.7 ps at SS | signoff-3, `make flat-timing` |
| DRC, LVS, equivalence, gate-level simulation, crossings, top | pass | pass (DRC on 357 of the 1,782 windows that the command draws) | signoff-3 |
| Static IR drop at virus power, top | 2.0% of 0.63 V | VDD 4.11%, VSS 4.08% at the points where sign-off draws each slice's current (estimate), open as a `tool:` row | signoff-3, ir |
| Grid-only IR drop of the top at 1.25 times | 2.5% (15.75 mV) | VDD 7.88 mV, VSS 13.70 mV | signoff-3, `make ir-split` |
| Virus power, die | | 374.8 mW (estimate) | signoff-3, power |
| SLVT share, slice / top | at most 35% | 9.1% / 1.3% | signoff-3, `make slvt-share` |
| SRAM power floors in the virus power | 4 mW and 1.5 mW | every SRAM at its floor or above (banks 6.84 mW, map 7.01 mW) | signoff-3, `make sram-power` |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | signoff-3, `make scan-sim` |
| Control outputs after every reset, `tck` stopped too | none unknown | none unknown | signoff-3, `make four-state` |
| Per-rail IR maps | before and after | before the grid fixes `runs/pictures/ir_signoff_slice_*.png` (slice-6) and `ir_signoff_top_*.png` (top-8); after them `ir_final_slice_*.png` and `ir_final_top_*.png` (signoff-3) | `make ir-maps` on signoff-3's sign-off |

## RTL changes after the freeze

The RTL was frozen at commit 508ed5c. Two changes followed at commit ac405eb, a third after run top-9, two more after run top-11 and three for release 1.2 (commit bee4094), each for a reason from a sign-off report, a listed weakness or a rule of the interface specification, and each with a bench run (design review rows DR-23 to DR-30, `runs/release_1_2.rst`):

- `drain_ready` reaches flops only. Run top-8 missed setup by 238.8 ps at SS from `drain_ready` into the enable of the last merge node's clock gate. That node's clock gates now open on registered state, and `drain_ready` only selects whether its output register holds. Bench `+test=drain_toggle`.
- The BIST done bits cross to `tck` from registers. A core reset in the middle of a run cleared the mask and the done bits at one edge, so their combinational mask could show a done bit of the voided run to the TAP. Bench `+test=bist_reset` (which cannot show the old glitch, since the simulations have no delays, and passes on both).
- A reset register per column. In run top-9 the single `core_reset_reg` in the east region missed setup by 134.9 ps at SS on global-route wires at the reset pins of the slices. Each column now has its own copy (`g_column[0].core_reset_copy_reg` to `g_column[3].core_reset_copy_reg`), loaded from the synchronizer and kept in synthesis, for its two slices and its merge node. Bench `+test=core_reset` and the full bench. Run top-11 is the first layout built on it.
- Select copies in the merge nodes (commit 39b76a5). In run top-11 the grant register of a merge node drove 290 mux selects along the spine and missed setup by 58.2 ps at SS after routing. Each 29-bit group of a beat now takes the grant, and in the inner nodes the skid's valid flag, from a register of its own, loaded with the same next value and kept in synthesis. An assertion compares every copy with its register in every bench run.
- A two-entry output buffer at the drain port (commits 296f52a, bf6b56e and 3886b96). With the earlier fix `drain_ready` still reached 288 hold selects through a buffer tree, whose spread left no room between its setup and hold bounds in top-11's ECO. The port node now writes its two entries in turn and shows the one that its read pointer names, so `drain_ready` reaches only the pointer and its copies, the count and the readies. The drain latency and page time are unchanged. The read pointer is copied for every 16 bits of the port, since the port's output paths now start at those copies and pass a mux. The floorplan packs the drain pins three tracks apart from the spine up and puts the node's two ready registers beside the `drain_ready` pin (commits 7120304 and 3e065cb). Bench `+test=drain_toggle`, `+test=backpressure` and `+test=virus`, with assertions on the count and pointers, and bench checks of the drain rules under any `drain_ready` pattern (commit 0f9a971).
- `CAPTURE_STATUS.BUSY` is held over the done event. The controller leaves its busy states at the edge that starts the two-cycle done event, and DONE is set at the next `cfg_clk` edge, so one read could show BUSY 0 and DONE 0. Bench `+test=axi` (scenario `capture_end`).
- A slice's `capture_live_done` and `capture_frozen_done` hold once set until the next start. They were registered each cycle with the requester idle, so requests of the frozen pass waiting at the cluster port cleared the live level. Bench `+test=live` (scenario `live_done_hold`).
- Descriptor writes are refused until `capture_frozen_done`. The register block refused on the walker's busy level, which falls when the pass's last word is handed to the requester, before the port accepts it. Bench `+test=live` (scenario `descriptor_lock`).

## Constraints after the freeze

The top's scan ports are timed for data in shift mode only. In func and mbist `scan_en` is held low, so a scan input reaches only SI pins that the scan mux does not select, and `scan_out` is sampled only in shift (integration notes). The slice's timing view has no case analysis inside, so a 1 ns cycle timed its scan pins across 600 um of the die. In func and mbist the scan inputs therefore get the 10 ns scan cycle as a bound (`set_max_delay -ignore_clock_latency`) with no hold check, and `scan_out` a false path. The bound replaced a false path after top-12's sign-off: one chain there starts at a cfg_clk register straight from its scan input, whose budget counts from core_clk, and a false path left that crossing without a bound. In the flow's own mode the scan ports get the 10 ns scan cycle with their hold checks kept. `make flat-timing` shows that every path from `scan_in` ends at an SI pin whose SE is held at 0, in func and mbist (`runs/flat_timing.rst`, `runs/top_fourth_pass.rst`), which is also the reason of the crossing entry for the slices' scan inputs in `signoff/quarry_mce.toml`.

## Open

- Top sign-off. The top is not signed off. In signoff-3 (release 1.2), as in signoff-2 (release 1.0), every check of the top passed but static IR drop, and its command gave SIGNOFF OPEN.
- Top IR drop, a `tool:` row, tried again in signoff-3 with signoff 1.6d. Sign-off draws each slice's 45.3 mW into the top's grid at one point in the slice's middle column and reads VDD 4.11% and VSS 4.08% there, against 2.0%. The top's own cells read at most VDD 2.42% and VSS 3.03%, in the south edge band below those points. The maps `runs/pictures/ir_final_top_*.png` show the drop gathering about the points and in the edge bands beside them. A slice takes its current through every crossing of its 21 M6 supply pins with the top's M7 straps, and the grid-only split check, which spreads each slice's current along its pins, passes on the same database (VDD 7.88 mV, VSS 13.70 mV at 1.25 times virus power, against 15.75 mV) and stands in (`runs/ir_split.rst`).
- Flat timing holds +3.2 ps of hold at FF, at the notify pages of slice 2, and +11.6 ps of setup at SS. The ECO's chains at the slices' ready and notify pins come from a table of chains measured on placement estimates on top-14's database (`runs/top_seventh_pass.rst`), and on top-15 every chain met its target. A change that moves the routes could ask for chains beyond the table. The global route stage of top-I also missed setup by 28.0 ps on one shift path, because the chain order takes the clocks by name and so runs one chain from the east region to the west end of the spine. Neither top-13 nor top-15 met it.
- The top tolerates `cfg_clk` only 3.8 ps earlier than `core_clk` at its pins (hold at FF from the bridge's write data into the configuration bus), against 67.4 ps later (integration notes, Clocks).
- `mend_hold` in `flow/quarry_mce/setup.tcl` applies its pin pattern after a query capped at the design's 500 worst endpoints, which is why top-14's margin missed the ready and notify pins. Top-15's chains do not use it, and it was left as it is in the rebuild of release 1.2, which changed nothing but the three faults and the flow's stops.
- The floorplan check in CI reads the placed slice, where utilization is 48.5%, before the tree and repairs, so `floorplan.utilization` stays in `signoff/pending`. `make signoff` judges it on the routed slice, where it is 55.7% against 56% +/- 3%, with no pending key.
- The ECO's `repair_timing` can stop on GRT-0703 at both levels. The stage keeps what the repair did, and the final stage removes any cell that the stopped move left unconnected and swaps flavours on paths that still miss setup (slice-14). A stopped repair leaves its other endpoints to those rules.
- From an empty build folder, `make signoff` took about 7 h at 12 threads a stage in signoff-2 (5 h 7 min of layouts, then 1 h 52 min of the top's command beside the project checks). A session of this machine ends after eight hours, and a new machine starts with an empty build folder. Release 1.2's layouts were built by separate `make` runs (slice-14, then top-15), and `make signoff` has not built them from an empty folder.
- `+test=bist_reset` cannot show the old done-bit glitch, because no simulation here has delays. The fix is structural and is checked by the crossing check, which now sees registers.
- A limit of the resizer, seen in slice-10's ECO: it stops on extracted parasitics (EST-0104) when `insert_buffer` follows a `replace_cell` or names every load of a net, so the slew rule orders its edits around it. Top-15's global route stage met EST-0104 in `repair_design` after its routed clock balance, and now estimates from placement before it reads the SDC again.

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
| `make clock-skew` | setup and hold of the top's paths between `core_clk` and `cfg_clk` in every mode at SS, TT and FF, and the arrival difference between the two clock pins that they tolerate |
| `make bumps-check`, `make bumps-check-bad` | the bump table (`scripts/bumps.py`) matches the top's outline and every slice sees one bump pattern |
| `make handoff` | both levels to GDS and the hand-off set of each level in `build/handoff/` (see the integration notes) |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
