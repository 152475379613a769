# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice (run slice-12, after its ECO, which run slice-13 rebuilt identically) on its 140 x 106.92 um outline: banks 0 to 3 from west to east, column A between banks 0 and 1, column B between banks 2 and 3 with the dirty map at its north end, cluster pins on the north edge.

## State

The design is **not signed off** as a whole. The slice is: `signoff run` of `quarry_slice` gives SIGNOFF PASS on run slice-13, which is `make route-slice` and `make final-slice` at commit dff7054 on a new machine. Its inputs are those of run slice-12 (commits 8e4c6cb, 4d56bca and 4273e4e), and every stage and sign-off figure came out equal to slice-12's (`runs/slice_rebuild.rst`). `signoff run --release` on the same build, with the bench of commit 1823473, also gives SIGNOFF PASS (working tree, not a clean checkout). The top has not been signed off on that slice. Its run top-12 (`make final-top` started at commit 3e065cb on slice-13's views, with the drain port changes below) meets setup at global routing for the first time (+4.7 ps at SS) and, routed to 0 violations and extracted, reads SS setup +18.4 ps and FF hold -29.9 ps, against -58.2 ps and -33.1 ps in top-11. Its ECO's edits met setup at their 40 ps margin and left hold at -10.8 ps on the estimate, and its full reroute was running when this state landed (`runs/top_fourth_pass.rst`). The last top with a sign-off is top-9, on slice-10, which misses setup, hold, slew and its IR share. Every miss stands in `signoff/pending` with its figure.

Slice figures come from run slice-13 where the table names it, or from slice-12, whose figures it repeats: stages, ECO, final stage, GDS and views by `make`, and `signoff run --record` on that build. Slice-10 and slice-11 figures are the earlier runs on the 5.4 um grid and on the half-pitch grid without an ECO. Top figures come from run top-12's stage logs where the table names it, and otherwise from run top-9: the flow of commit f60a394 on slice-10, run by the Makefile's stage scripts and finished without its ECO, and `signoff run` on it without DRC, mutants and coverage (`runs/top_second_pass.rst`). The others come from run top-8 on the earlier 140 x 118.8 um slice. A clean clone of commit bdd3253 passed `.ci/run` with an empty HOME (9 of 9 steps); it was not repeated on this state. Runs are listed in `runs/table.csv` with a record of each beside it, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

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
| Slice utilization | 56% | 55.8% after the ECO (48.6% placed) | slice-12 stage log |
| Setup and hold, every mode, slice | not negative | +12.6 ps / +7.6 ps | slice-13 sign-off |
| Port budgets at the slice pins (cluster 400, drain 550, freeze 500 ps) | met | met in every mode and corner | slice-13 sign-off, slack |
| Port registers within 50 ps of the mean clock, slice | every corner | all within (16.5 ps) | slice-13 sign-off, clocks |
| Clock-pin slew at TT, slice | at most 60 ps | within (37.7 ps) | slice-13 sign-off, clocks |
| Slew, slice | at most 320 ps | within (worst 316.4 ps) | slice-13 sign-off |
| Static IR drop at virus power, slice | 0.4% of 0.63 V | VDD 0.27%, VSS 0.27% (estimate); 0.68% and 0.71% on the earlier grid | slice-13 sign-off; slice-10 sign-off |
| Virus power, slice | | 45.6 mW (estimate) | slice-13 sign-off |
| DRC, LVS, equivalence, gate-level simulation, crossings, slice | pass | pass | slice-13 sign-off |
| Mutants caught, coverage, slice | 26 of 30 and 14 of 20, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.7% | slice-13 sign-off |
| Mutants caught, coverage, top | 26 of 30 and 14 of 20, 90% | 28 of 30, 18 of 20; lines 100%, branches 99.5% | `signoff run --only design,bench,coverage,mutants` at commit 1823473 |
| Top outline | at most 174,000 um2 | 173,408 um2 (650.05 x 266.76 um) | top-9 floorplan |
| Setup and hold, every mode, top | not negative | -104.1 ps setup at SS at `drain_ready`, -45.0 ps hold at FF, missed (finished without its ECO); +18.4 ps setup at SS and -29.9 ps hold at FF routed and extracted before the ECO in top-12, in the flow's mode | top-9 sign-off; top-12 ECO stage log |
| Port registers within 50 ps of the mean clock, top | every corner | all 296 within, widest -32.6 ps at SS | top-9, `make clock-report` |
| Slew, top | at most 320 ps | 387.8 ps at 274 pins, missed (no ECO) | top-9 sign-off |
| Flat timing, func, slice-10 in top-9 | not negative | setup -61.8 ps at SS, hold -8.9 ps at SS and -43.0 ps at FF, missed | `scripts/flat_timing.sh --modes func` |
| BIST done and fail per macro on the top's netlists | all 40 macros | pass on the synthesized and final netlists | top-9 sign-off, gatesim |
| DRC, LVS, equivalence, gate-level simulation, crossings, top | pass | LVS, equivalence, gatesim and crossings pass; DRC not run on top-9 | top-9 sign-off |
| Static IR drop at virus power, top | 2.0% of 0.63 V | VDD 31.0%, VSS 5.4% (estimate, top-8 grid), missed | top-8 sign-off |
| Grid-only IR drop of the top at 1.25 times | 2.5% (15.75 mV) | VDD 8.05 mV, VSS 13.80 mV | top-12 tree stage, `make ir-split` (`runs/ir_split.rst`) |
| Virus power, die | | 372.4 mW (estimate) | top-8 sign-off |
| SLVT share, slice / top | at most 35% | 10.4% / 1.2% (placed) | `make slvt-share` on slice-13, top-12 |
| SRAM power floors in the virus power | 4 mW and 1.5 mW | every SRAM at its floor or above | `make sram-power` on slice-13's sign-off |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | `make scan-sim` on slice-13, top-12 |
| Per-rail IR maps | before and after | `runs/pictures/ir_signoff_slice_*.png` (slice-6), `ir_signoff_slice10_*.png` (slice-10), `ir_signoff_slice11_*.png` (slice-11), `ir_signoff_top_*.png` (top-8) | `scripts/ir_map.py` |
| Control outputs after every reset, `tck` stopped too | none unknown | none unknown | `make four-state` on top-12's synthesis |

## RTL changes after the freeze

The RTL was frozen at commit 508ed5c. Two changes followed at commit ac405eb, a third after run top-9 and two more after run top-11, each for a reason from a sign-off report or a listed weakness, and each with a bench run (design review rows DR-23 to DR-27):

- `drain_ready` reaches flops only. Run top-8 missed setup by 238.8 ps at SS from `drain_ready` into the enable of the last merge node's clock gate. That node's clock gates now open on registered state, and `drain_ready` only selects whether its output register holds. Bench `+test=drain_toggle`.
- The BIST done bits cross to `tck` from registers. A core reset in the middle of a run cleared the mask and the done bits at one edge, so their combinational mask could show a done bit of the voided run to the TAP. Bench `+test=bist_reset` (which cannot show the old glitch, since the simulations have no delays, and passes on both).
- A reset register per column. In run top-9 the single `core_reset_reg` in the east region missed setup by 134.9 ps at SS on global-route wires at the reset pins of the slices. Each column now has its own copy (`g_column[0].core_reset_copy_reg` to `g_column[3].core_reset_copy_reg`), loaded from the synchronizer and kept in synthesis, for its two slices and its merge node. Bench `+test=core_reset` and the full bench. Run top-11 is the first layout built on it.
- Select copies in the merge nodes (commit 39b76a5). In run top-11 the grant register of a merge node drove 290 mux selects along the spine and missed setup by 58.2 ps at SS after routing. Each 29-bit group of a beat now takes the grant, and in the inner nodes the skid's valid flag, from a register of its own, loaded with the same next value and kept in synthesis. An assertion compares every copy with its register in every bench run.
- A two-entry output buffer at the drain port (commits 296f52a, bf6b56e and 3886b96). With the earlier fix `drain_ready` still reached 288 hold selects through a buffer tree, whose spread left no room between its setup and hold bounds in top-11's ECO. The port node now writes its two entries in turn and shows the one that its read pointer names, so `drain_ready` reaches only the pointer and its copies, the count and the readies. The drain latency and page time are unchanged. The read pointer is copied for every 16 bits of the port, since the port's output paths now start at those copies and pass a mux. The floorplan packs the drain pins three tracks apart from the spine up and puts the node's two ready registers beside the `drain_ready` pin (commits 7120304 and 3e065cb). Bench `+test=drain_toggle`, `+test=backpressure` and `+test=virus`, with assertions on the count and pointers, and bench checks of the drain rules under any `drain_ready` pattern (commit 0f9a971).

## Constraints after the freeze

The top's scan ports are timed in shift mode only. In func and mbist `scan_en` is held low, so a scan input reaches only SI pins that the scan mux does not select, and `scan_out` is sampled only in shift (integration notes). The slice's timing view has no case analysis inside, so without the exception its scan pins were timed at 1 ns across 600 um of the die. In the flow's own mode they get the 10 ns scan cycle, with their hold checks kept. `make flat-timing` shows, with the exception taken away, that every path from `scan_in` ends at an SI pin whose SE is held at 0 (`runs/flat_timing.rst`).

## Open

- Top timing. Run top-12 is the first top with the merge nodes' select copies, the drain port's two-entry buffer, the port node's ready registers beside the `drain_ready` pin and the drain pins packed three tracks apart from the spine up (`runs/top_drain_port.rst`). At global routing it meets setup (+4.7 ps at SS, `drain_ready` into the read pointer copies) and misses hold at FF by 15.2 ps, between the configuration bridge's `access_*` registers and the spine's `config_*` registers, on the clock arrivals of the stage's last global route. A trial with one more hold repair after the stage's last full global route took that hold miss to -8.1 ps (branch `top-hold`, commit cc7165b, not merged so that top-12's build stays that of main; `runs/top_fourth_pass.rst`). Top-12 was routed past the entry limits (`ROUTE_PAST_ENTRY` stays in the Makefile) to 0 violations in 94 minutes, and reads SS setup +18.4 ps and FF hold -29.9 ps on its extraction. Its ECO's repairs met setup and left the cluster ready ports into the slices' pins at -10.8 ps of hold at FF, a path with only 31 to 47 ps of setup at SS, inside the repair's 60 ps setup margin. The ECO's full reroute, which took about two hours in top-11, and the top's sign-off have not been run to their end. The derate still takes about 10% of the 690 to 770 ps insertion delay from each port path, since the budget counts from a reference register's clock with no common path credited.
- Top clock balance. Each balance pass of the global route stage adds delay buffers and places them, and the next global route moves the arrivals again, by up to 30 ps of the mean. In top-12 the registers ended within -22.7 to +29.1 ps of the mean before the hold repair, and the skew read 52.4 ps after the last route. A repeated route of an unchanged netlist moved them by at most 8 ps (`runs/top_drain_port.rst`).
- Top IR drop. The bump table and the slices' grid halo took the grid-only drop of the top from 308 mV to 11.4 mV (VDD) and 14.4 mV (VSS) at 1.25 times the estimate, on top-8's routed database (`runs/top_grid.rst`), but sign-off on that database still read VDD 3.9% and VSS 4.2%, at the slices' pins, where sign-off puts each slice's current as point loads.
- Flat timing found the script's fault (budgets counted from the ideal clock). On slice-10 and top-9 in func mode it reads setup -61.8 ps at SS at `drain_ready` and hold -8.9 ps at SS and -43.0 ps at FF (`runs/flat_timing.rst`). Shift and mbist were not run flat on top-9.
- `make signoff` from a clean checkout has not been run on this state, and top-9's sign-off left out DRC, mutants and coverage.
- The slice's utilization check reads the placed database (48.6% in slice-10 to slice-12), before the tree and repairs, while the 56% of the specification is met after the ECO (55.8% in slice-12).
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
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, the floorplan and scan target check with its bad-input case, early sign-off of both levels, and the bump table check with its bad-input case |
| `make bench` | builds the testbench with Verilator and runs the twelve runs of `design.json` |
| `make model` | runs both Murphi models (outside CI) |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-slice`, `make final-top`, `make signoff-layouts` | each level to GDS (the slice with its views), and both levels in order |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each level, and every project check with its bad twin |
| `make scan-sim`, `make four-state`, `make ir-split`, `make flat-timing`, `make slvt-share`, `make sram-power` | the project's own checks, each with a `-bad` twin that must fail |
| `make clock-report` | insertion delay, skew and port-register spread of each level at SS, TT and FF |
| `make bumps-check`, `make bumps-check-bad` | the bump table (`scripts/bumps.py`) matches the top's outline and every slice sees one bump pattern |
| `make handoff` | both levels to GDS and the hand-off set of each level in `build/handoff/` (see the integration notes) |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
