# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![routed slice](runs/pictures/quarry_slice_routed.png)

The routed slice (run slice-6): banks 0 to 3 from west to east, the dirty map at the north end of column B, cluster pins on the north edge.

## State

The design is **not signed off**. Both levels have been taken from RTL to GDS and through `signoff run` in every mode, and the RTL is frozen (below). The slice misses its IR share, its clock check and, by 3.5 ps, its slew limit. The top misses setup on one clock gate enable, hold at FF at the slice pins, slew after its ECO, its clock check and its IR share. Every miss stands in `signoff/pending` with its figure.

Slice figures come from run slice-6 (flow of commit 6f193bf). Top figures come from run top-8 (flow of commit 9fc2ae9), which was built on the views of slice-6. A clean clone of commit ae1cf3c passed `.ci/run` with an empty HOME. Runs are listed in `runs/table.csv` with a record of each beside it, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | 33.76 | bench `+test=virus` |
| Drain page time, every slice busy | at most 16 cycles | 16.00 | bench `+test=virus` |
| Slice cells at synthesis (`DESCRIPTOR_ENTRIES` 24) | 24,000 (estimate) | 24,879 | slice-6 |
| Top cells of its own at synthesis | 15,000 (estimate) | 20,942 | top-8 |
| Setup and hold, every mode, slice | not negative | +20.0 ps / +5.6 ps | slice-6 sign-off |
| Setup and hold, every mode, top | not negative | -238.8 ps (SS) / -34.9 ps (FF), missed | top-8 sign-off |
| Port registers within 50 ps of the mean clock, slice / top | every corner | 22 of 1,455 over (+86 ps) / 275 of 311 over at SS (-109 ps), missed | sign-off, `make clock-report` |
| Clock-pin slew at TT, slice / top | at most 60 ps | 113 ps at 63 pins / 143 ps at 9 pins, missed | sign-off |
| Slew, slice / top | at most 320 ps | 323.5 ps at 4 pins / 1,016 ps at 88 pins, missed | sign-off |
| Static IR drop at virus power, slice | 0.4% of 0.63 V | VDD 0.95%, VSS 1.22% (estimate), missed | slice-6 sign-off |
| Static IR drop at virus power, top | 2.0% of 0.63 V | VDD 31.0%, VSS 5.4% (estimate), missed | top-8 sign-off |
| Per-rail IR maps before the fixes | pictures | `runs/pictures/ir_signoff_*.png` (slice-6, top-8) | `scripts/ir_map.py` |
| Virus power, slice / die | | 45.2 mW / 372.4 mW (estimate) | sign-off |
| Slice utilization after hold repair | 56% | 45.8% on 140 x 118.8 um, missed | slice-6 |
| SLVT share, slice / top | at most 35% | 9.6% / 1.7% | `make slvt-share` on slice-6, top-8 |
| SRAM power floors in the virus power | 4 mW and 1.5 mW | every SRAM at its floor or above | `make sram-power` |
| Scan shift through every chain | no mismatch | 4 slice and 8 top chains pass | `make scan-sim` on slice-6, top-8 |
| Control outputs after every reset, `tck` stopped too | none unknown | none unknown | `make four-state` |
| DRC, LVS, equivalence, gate-level simulation, slice / top | pass | pass / pass | sign-off |
| Structure and crossings, slice / top | pass | pass at both levels once the constant ports, unread inputs and crossings are listed | `signoff run --only structure` and `--only crossings` |
| Mutants caught, slice / top | 26 of 30 and 14 of 20 | pass at both levels | sign-off |
| Line and branch coverage, slice / top | 90% | pass at both levels | sign-off |

## RTL freeze

The RTL is frozen at commit 508ed5c, the last commit that changes `rtl/` or `macros/`. The runs of the first full pass called for no RTL change, since each of their misses lies in the floorplan, the clock trees or the grid. The one RTL weakness that they brought up, the BIST done-bit mask below, is listed instead. The outlines follow from the measured cell areas of that RTL: the slice has 4,191.5 um2 of standard cells after routing and its ECO (slice-6), on 140 x 118.8 um (45.8% of the core less the macros and their halos), and the top has 4,796.9 um2 of its own on 650 x 290.2 um. Later RTL changes need a reason from a report, a review or a failing test.

## Open

- Top setup. The clock gate of the last merge node (`u_drain_node6.u_main_gate`) takes its enable from `drain_ready`, which arrives 550 ps into the cycle, and its clock pin sees the clock a whole gated subtree ahead of its registers (-239 ps at SS). The gate must move down its tree, one copy beside each leaf, or the enable must come from a register.
- Top clock balance. The top's registers spread over 153 ps at SS after routing, so the register that the SDC takes as the reference of the port budgets lies 75 ps after the mean at SS. That costs every input budget, and 316 hold misses at FF at the slice pins follow from the same spread. The tree is balanced on placement estimates only.
- Top slew. The ECO's rule splits a slow net's loads into local groups, which leaves long spine nets with 1 ns of slew ahead of the new buffers. The top needs repeaters along those nets.
- Top IR drop. The rows along the spine's north edge reach 195 mV on VDD, which points at rails that lose their vias to the straps beside the north slices' halos. The own grid-only check (`make ir-split` on the routed top) shows the same rows (run ir-split-2).
- Slice IR drop and clocks. Both were diagnosed and fixed separately in run slice-7 (clock trees split by column, grid straps at the macro edges), which then overflowed global routing (`runs/slice_second_pass.rst`). Neither fix is in the flow yet.
- The flat timing across both levels (`make flat-timing`) reads -829 ps at SS at `drain_first` on the routed data, which has not been diagnosed.
- The slice utilization target of 56% was routed once, on 140 x 106 um, and overflowed in the two bands that join the columns.
- A core reset in the middle of a BIST run can show a done bit to the TAP for one `tck` sample, since `macro_done` is a mask of two registers that the reset clears at once.
- `make signoff` rebuilds both levels and runs everything, but the top's detailed routing runs past its entry limits (`ROUTE_PAST_ENTRY` in the Makefile) until the clock gate above is fixed.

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
| `make final-slice`, `make final-top`, `make signoff-layouts` | each level to GDS (the slice with its views), and both levels in order |
| `make signoff` | both levels from RTL to GDS, `signoff run` at each level, and every project check with its bad twin |
| `make scan-sim`, `make four-state`, `make ir-split`, `make flat-timing`, `make slvt-share`, `make sram-power` | the project's own checks, each with a `-bad` twin that must fail |
| `make clock-report` | insertion delay, skew and port-register spread of each level at SS, TT and FF |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
