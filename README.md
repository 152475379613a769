# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice (run slice-12, after its ECO) on its 140 x 106.92 um outline: banks 0 to 3 from west to east, column A between banks 0 and 1, column B between banks 2 and 3 with the dirty map at its north end, cluster pins on the north edge.

## State

The design is **not signed off** as a whole. The slice is: `signoff run` of `quarry_slice` gives SIGNOFF PASS on run slice-12, the slice of `make final-slice` at commit 4273e4e on the 56% outline, with its core M5 straps at half pitch (IR 0.27% on both rails against 0.4%) and an ECO that routes every signal net again in one detailed route. `signoff run --release` on the same build also gives SIGNOFF PASS. The top has not been signed off on that slice. Its run top-11 (`make final-top` started at commit 4273e4e, on slice-12's views) routed to 0 violations past its entry limits, with -58.2 ps of setup at SS and -33.1 ps of hold at FF on its extraction, and its ECO was stopped in its full reroute at the end of the session (`runs/top_third_pass.rst`). The last top with a sign-off is top-9, on slice-10, which misses setup, hold, slew and its IR share. Every miss stands in `signoff/pending` with its figure.

Slice figures come from run slice-12 where the table names it: `make final-slice` at commits 8e4c6cb (stages to detailed routing, the same database as slice-11), 4d56bca (ECO) and 4273e4e (final stage, GDS and views), and `signoff run --record` on that build (`runs/slice_eco_reroute.rst`). Slice-10 and slice-11 figures are the earlier runs on the 5.4 um grid and on the half-pitch grid without an ECO. Top figures come from run top-9 where the table names it: the flow of commit f60a394 on slice-10, run by the Makefile's stage scripts and finished without its ECO, and `signoff run` on it without DRC, mutants and coverage (`runs/top_second_pass.rst`). The others come from run top-8 on the earlier 140 x 118.8 um slice. A clean clone of commit bdd3253 passed `.ci/run` with an empty HOME (9 of 9 steps). Runs are listed in `runs/table.csv` with a record of each beside it, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | 33.76 | bench `+test=virus` |
| Drain page time, every slice busy | at most 16 cycles | 16.00, also with `drain_ready` toggling before | bench `+test=virus`, `+test=drain_toggle` |
| Notify to dirty bit seen by the walker | at most 5 cycles | a notify up to 6 cycles after `freeze_acknowledge` is still recopied | bench `+test=notify_stream` (`notify_window_cycles`) |
| Back-to-back updates to one map word | forwarded in one cycle | a pair 5 and 6 cycles after `freeze_acknowledge` both recopied | bench `+test=notify_stream` (`map_forward_window_cycles`) |
| BIST done and fail per macro, AXI4-Lite and TAP | all 40 macros | fail on exactly the two faulted macros, done on all 40, on RTL and on the slice's synthesized and final netlists | bench `+test=bist_fail`, slice gatesim |
| Slice cells at synthesis (`DESCRIPTOR_ENTRIES` 24) | 24,000 (estimate) | 24,879 | slice-10 |
| Top cells of its own at synthesis | 15,000 (estimate), 20,942 planned | 21,339 | top-9 |
| Slice outline | at most 15,000 um2 | 14,971 um2 (140 x 106.92 um) | slice-10 sign-off |
| Slice utilization | 56% | 55.8% after the ECO (48.6% placed) | slice-12 stage log |
| Setup and hold, every mode, slice | not negative | +12.6 ps / +7.6 ps | slice-12 sign-off |
| Port budgets at the slice pins (cluster 400, drain 550, freeze 500 ps) | met | met in every mode and corner | slice-12 sign-off, slack |
| Port registers within 50 ps of the mean clock, slice | every corner | all within (16.5 ps) | slice-12 sign-off, clocks |
| Clock-pin slew at TT, slice | at most 60 ps | within (37.7 ps) | slice-12 sign-off, clocks |
| Slew, slice | at most 320 ps | within (worst 316.4 ps) | slice-12 sign-off |
| Static IR drop at virus power, slice | 0.4% of 0.63 V | VDD 0.27%, VSS 0.27% (estimate); 0.68% and 0.71% on the earlier grid | slice-12 sign-off; slice-10 sign-off |
| Virus power, slice | | 45.6 mW (estimate) | slice-12 sign-off |
| DRC, LVS, equivalence, gate-level simulation, crossings, slice | pass | pass | slice-12 sign-off |
| Mutants caught, coverage, slice | 26 of 30 and 14 of 20, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.7% | slice-12 sign-off |
| Top outline | at most 174,000 um2 | 173,408 um2 (650.05 x 266.76 um) | top-9 floorplan |
| Setup and hold, every mode, top | not negative | -104.1 ps setup at SS at `drain_ready`, -45.0 ps hold at FF, missed (finished without its ECO) | top-9 sign-off |
| Port registers within 50 ps of the mean clock, top | every corner | all 296 within, widest -32.6 ps at SS | top-9, `make clock-report` |
| Slew, top | at most 320 ps | 387.8 ps at 274 pins, missed (no ECO) | top-9 sign-off |
| Flat timing, func, slice-10 in top-9 | not negative | setup -61.8 ps at SS, hold -8.9 ps at SS and -43.0 ps at FF, missed | `scripts/flat_timing.sh --modes func` |
| BIST done and fail per macro on the top's netlists | all 40 macros | pass on the synthesized and final netlists | top-9 sign-off, gatesim |
| DRC, LVS, equivalence, gate-level simulation, crossings, top | pass | LVS, equivalence, gatesim and crossings pass; DRC not run on top-9 | top-9 sign-off |
| Static IR drop at virus power, top | 2.0% of 0.63 V | VDD 31.0%, VSS 5.4% (estimate, top-8 grid), missed | top-8 sign-off |
| Grid-only IR drop of the top at 1.25 times | 2.5% (15.75 mV) | VDD 8.74 mV, VSS 13.30 mV | top-11 tree stage, `scripts/ir_split.sh` (`runs/ir_split.rst`) |
| Virus power, die | | 372.4 mW (estimate) | top-8 sign-off |
| SLVT share, slice / top | at most 35% | 9.7% / 5.0% | `make slvt-share` on slice-10, top-9 |
| SRAM power floors in the virus power | 4 mW and 1.5 mW | every SRAM at its floor or above | `scripts/sram_power.py` on slice-12's sign-off |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | `make scan-sim` on slice-10, top-9 |
| Per-rail IR maps | before and after | `runs/pictures/ir_signoff_slice_*.png` (slice-6), `ir_signoff_slice10_*.png` (slice-10), `ir_signoff_slice11_*.png` (slice-11), `ir_signoff_top_*.png` (top-8) | `scripts/ir_map.py` |
| Control outputs after every reset, `tck` stopped too | none unknown | none unknown | `make four-state` on top-9's synthesis, with its bad twin |

## RTL changes after the freeze

The RTL was frozen at commit 508ed5c. Two changes followed at commit ac405eb, a third after run top-9 and two more after run top-11, each for a reason from a sign-off report or a listed weakness, and each with a bench run (design review rows DR-23 to DR-27):

- `drain_ready` reaches flops only. Run top-8 missed setup by 238.8 ps at SS from `drain_ready` into the enable of the last merge node's clock gate. That node's clock gates now open on registered state, and `drain_ready` only selects whether its output register holds. Bench `+test=drain_toggle`.
- The BIST done bits cross to `tck` from registers. A core reset in the middle of a run cleared the mask and the done bits at one edge, so their combinational mask could show a done bit of the voided run to the TAP. Bench `+test=bist_reset` (which cannot show the old glitch, since the simulations have no delays, and passes on both).
- A reset register per column. In run top-9 the single `core_reset_reg` in the east region missed setup by 134.9 ps at SS on global-route wires at the reset pins of the slices. Each column now has its own copy (`g_column[0].core_reset_copy_reg` to `g_column[3].core_reset_copy_reg`), loaded from the synchronizer and kept in synthesis, for its two slices and its merge node. Bench `+test=core_reset` and the full bench. Run top-11 is the first layout built on it.
- Select copies in the merge nodes (commit 39b76a5). In run top-11 the grant register of a merge node drove 290 mux selects along the spine and missed setup by 58.2 ps at SS after routing. Each 29-bit group of a beat now takes the grant, and in the inner nodes the skid's valid flag, from a register of its own, loaded with the same next value and kept in synthesis. An assertion compares every copy with its register in every bench run.
- A two-entry output buffer at the drain port (commit 296f52a). With the earlier fix `drain_ready` still reached 288 hold selects through a buffer tree, whose spread left no room between its setup and hold bounds in top-11's ECO. The port node now writes its two entries in turn and shows the one that its read pointer names, so `drain_ready` reaches only the pointer and its copies, the count and the readies. The drain latency and page time are unchanged. Bench `+test=drain_toggle`, `+test=backpressure` and `+test=virus`, with assertions on the count and pointers.

## Constraints after the freeze

The top's scan ports are timed in shift mode only. In func and mbist `scan_en` is held low, so a scan input reaches only SI pins that the scan mux does not select, and `scan_out` is sampled only in shift (integration notes). The slice's timing view has no case analysis inside, so without the exception its scan pins were timed at 1 ns across 600 um of the die. In the flow's own mode they get the 10 ns scan cycle, with their hold checks kept. `make flat-timing` shows, with the exception taken away, that every path from `scan_in` ends at an SI pin whose SE is held at 0 (`runs/flat_timing.rst`).

## Open

- Top timing. Run top-11 is the first top on the final slice's views built by `make`. At global routing it reads -20.7 ps of setup at SS, from the grant register of drain node 4 into its 290 output registers, and -16.8 ps of hold at FF, from `drain_ready` into the drain output registers and between configuration registers. Routed and extracted it reads -58.2 ps and -33.1 ps on the same kinds of path, and its ECO's repairs reached about -13 ps and -3 ps on estimated wires before the full reroute, which takes about two hours on eight threads, was stopped. The flow now gives the scan ports the 10 ns scan cycle, and they are not timed in func and mbist (see Constraints below). The drain output registers are clocked 30 ps after the mean, which took `drain_ready`'s setup from -15.8 to -6.8 ps in a trial but moved the miss to hold. Each port path loses about 10% of the top's 760 ps insertion delay to the 5% derate, since the budget counts from a reference register's clock with no common path credited, and that sets both misses. The top's insertion delay is the open cause. The top was routed past its entry limits (`ROUTE_PAST_ENTRY` stays in the Makefile), and its ECO now routes every signal net again, as the slice's does, which no top run has finished yet (`runs/top_balance_trials.rst`).
- Top clock balance. Each full global route of the same placement still moves the clock arrivals, so the skew after the stage's last route rose to 76.1 ps in top-11 while the balance had left the registers within 33 to 52 ps of the mean.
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
