# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice (run slice-5): banks 0 to 3 from west to east, the dirty map at the north end of column B, cluster pins on the north edge.

## State

The design is **not signed off**. The specification, protocol models, RTL, testbench and constraints of both levels are complete, and the testbench passes with mutants and coverage at both levels. The slice is routed to GDS and hand-off views but misses setup by 40 ps and hold by 5 ps. The top is through clock tree and global routing. No full `signoff run` has been made at either level yet, so IR drop, DRC, LVS and sign-off timing are open. RTL freeze has not been declared.

Figures below come from commit 14a708d. Each names the run that made it; runs are in `runs/table.csv` and the records beside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | 33.76 | bench `+test=virus` |
| Drain page time, every slice busy | at most 16 cycles | 16.00 | bench `+test=virus` |
| Slice cells at synthesis (`DESCRIPTOR_ENTRIES` 24) | 24,000 (estimate) | 24,879 | slice-5, `runs/slice_sizing.rst` |
| Top cells of its own at synthesis | 15,000 (estimate) | 20,930 | top-3 |
| Mutants caught, slice / top | 26 of 30 and 14 of 20 | 28 and 20 / 28 and 18 | `runs/function_checks.rst` |
| Line and branch coverage, slice / top | 90% | 100% and 99.7% / 100% and 99.5% | `runs/function_checks.rst` |
| Worst setup slack after placement, SS, slice / top | within 50 ps of zero | +75.2 ps / +21.6 ps | slice-5 place, top-3 |
| Worst setup / hold slack after routing, slice | not negative | -39.6 ps (SS) / -5.4 ps (FF) | slice-5 |
| Worst setup slack after global routing, top | not negative | -11.2 ps | `runs/top_clock_route.rst` |
| Slice utilization after hold repair | 56% | 45.6% on 140 x 118.8 um (missed) | slice-5 |
| SLVT share, slice / top | at most 35% | 11.2% / 5.3% (placed) | `make slvt-share` |
| Static IR drop of the top grid, 1.25 times virus power | 2.5% of 0.63 V | VDD 1.73%, VSS 2.78% (estimate, missed) | ir-split-1 |
| Static IR drop, sign-off, slice / top | 0.4% / 2.0% at virus power | not run | |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | `runs/dft_checks.rst` |

## Open

Each miss of the project's own checks stands in `signoff/pending` with its figure. Beyond those:

- The slice's setup miss is `core_reset` fanning out to every descriptor entry, and its hold miss four `cluster_request_address` bits at FF. Both wait for an ECO round on the extracted database.
- The slice utilization target of 56% was routed once, on 140 x 106 um, and global routing overflowed by 13,027 on M2 and M4 in the two bands that join the columns. The slice stands at 45.6% on 140 x 118.8 um until a better-founded floorplan is tried.
- The slice's insertion delay is about 260 ps at SS, not the 200 ps of the latency plan, and its register skew 110 ps after routing.
- The top's own registers have 194 ps of skew after routing, because the tree builder does not balance the gated branches of the merge nodes, and its `cfg_clk` now reaches its registers 98 ps before `core_clk`.
- The top's VSS grid misses its IR share by 0.3 points in the spine at the estimated virus power. The spine lies on a VDD bump row.
- The four-state simulation (`make four-state`) and the flat timing (`make flat-timing`) have not been rerun since the fixes that they called for.
- Gate-level simulation, equivalence, crossings, structure, the routed top, DRC, LVS and sign-off power and IR have not been run.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, the floorplan and scan target check with its bad-input case, and early sign-off of both levels |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs both Murphi models (outside CI) |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-slice`, `make signoff-layouts` | the slice to GDS and views, and both levels in order |
| `make scan-sim`, `make four-state`, `make ir-split`, `make flat-timing`, `make slvt-share`, `make sram-power` | the project's own checks, each with a `-bad` twin that must fail |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
