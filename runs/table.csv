run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization,cells,slvt_share,record
slice-1,quarry_slice,place,87.5,0.0,,,,3455.4,0.456,24249,0.193,slice_first_placement.rst
slice-2,quarry_slice,place,55.5,0.0,,,,3468.2,0.458,24358,0.127,slice_first_placement.rst
top-1,quarry_mce,gpl entry checks failed,,,,,,,,,,top_first_placement.rst
top-2,quarry_mce,place with entry checks skipped,-8.1,-8.1,,,,4159.9,0.092,34784,0.008,top_first_placement.rst
ir-split-1,quarry_mce,grid-only IR at 1.25 times the virus estimate (04_place),,,,,,,,,,ir_split.rst
slice-3,quarry_slice,cts on 140 x 106 um,13.2,,5.9,13254,,,0.564,31994,,slice_clock_route.rst
slice-4,quarry_slice,cts on 140 x 106 um with delay cells for hold,-11.4,,8.1,13027,,4230.6,0.560,30310,,slice_clock_route.rst
slice-5,quarry_slice,cts on 140 x 118.8 um,26.5,,8.7,,,4245.2,0.456,30562,0.089,slice_clock_route.rst
slice-5,quarry_slice,global route and repair,0.7,,9.9,0,,4289.5,0.461,30894,0.089,slice_clock_route.rst
top-3,quarry_mce,place on the 24-entry slice,21.6,0.0,,,,4176.1,0.093,34951,0.037,top_entry_checks.rst
slice-5,quarry_slice,detailed route and final,-39.6,,-5.4,0,0,4289.5,0.461,30894,0.089,slice_clock_route.rst
top-4,quarry_mce,cts trial on early slice views with shared taps,-278.7,,,,,,,,,top_clock_route.rst
top-5,quarry_mce,cts trial on early slice views with split taps,73.7,,9.2,94,,,0.100,40775,,top_clock_route.rst
top-6,quarry_mce,cts trial with a 34 um spine,93.1,,10.2,0,,,0.096,41392,,top_clock_route.rst
top-7,quarry_mce,cts and global route on the routed slice's views,-11.2,,10.0,0,,,0.097,42260,,top_clock_route.rst
slice-6,quarry_slice,place,75.2,0.0,,,,,0.399,26283,0.102,slice_first_signoff.rst
slice-6,quarry_slice,cts with 20 um leaf clusters,25.0,,8.6,,,,0.452,30429,,slice_first_signoff.rst
slice-6,quarry_slice,global route and repair,-7.0,,2.5,0,,,0.457,30771,,slice_first_signoff.rst
slice-6,quarry_slice,eco on the extracted route and sign-off,20.0,0.0,5.6,0,0,4191.5,0.458,30819,,slice_first_signoff.rst
slice-7,quarry_slice,place with hold regions and the edge grid,59.7,0.0,,,,,0.400,26424,0.101,slice_second_pass.rst
slice-7,quarry_slice,cts by column,-2.7,,5.6,,,,0.457,30760,,slice_second_pass.rst
slice-7,quarry_slice,global route stopped on congestion after repair,-8.1,,,GRT-0116,,,,,,slice_second_pass.rst
top-8,quarry_mce,place on the views of slice-6,-32.0,-32.0,,,,,0.083,36252,0.010,top_first_signoff.rst
top-8,quarry_mce,cts with balanced gated branches,-229.4,,10.0,,,,0.096,41776,,top_first_signoff.rst
top-8,quarry_mce,global route,-290.1,,10.3,0,,,,,,top_first_signoff.rst
top-8,quarry_mce,route past the entry limits and eco,-204.3,,-0.8,0,0,,0.102,44178,,top_first_signoff.rst
top-8,quarry_mce,sign-off,-238.8,,-34.9,0,0,4796.9,,,0.017,top_first_signoff.rst
ir-split-2,quarry_mce,grid-only IR at 1.25 times the virus estimate (06_route),,,,,,,,,,ir_split.rst
slice-8,quarry_slice,column clock trees and south grid halo: global route,-3.2,,10.0,0,,,0.457,30797,,slice_second_pass.rst
slice-8,quarry_slice,detailed route,-1.5,,5.3,0,0,,,,,slice_second_pass.rst
slice-8,quarry_slice,eco stopped: router left 266 violations,-27.9,,7.5,,266,,0.458,30874,,slice_second_pass.rst
slice-9,quarry_slice,detailed route on 140 x 118.8 um with column clock trees,-1.5,,5.3,0,0,,0.457,30797,,slice_eco.rst
slice-9,quarry_slice,eco stopped on DRT-1231 then left 266 violations,-25.4,,6.0,,266,,0.458,30874,,slice_eco.rst
slice-10,quarry_slice,global route on 140 x 106.92 um,3.6,,10.0,0,,,0.557,30707,,slice_outline.rst
slice-10,quarry_slice,detailed route,-20.5,,4.0,0,0,,,,,slice_outline.rst
slice-10,quarry_slice,eco1 with driver buffers,-83.1,,6.8,,0,,0.560,30864,,slice_eco.rst
slice-10,quarry_slice,eco2 and sign-off,2.4,0.0,5.0,0,0,4212.6,0.559,30793,,slice_eco.rst
top-9,quarry_mce,place on slice-10's routed views,-42.3,-106.9,,,,,0.092,36915,0.040,top_second_pass.rst
top-9,quarry_mce,cts with local buffers and leaf balance,-20.8,,-4.6,,,,0.104,41716,,top_second_pass.rst
top-9,quarry_mce,global route with three balance passes,-134.9,,-4.6,0,,,0.110,44384,,top_second_pass.rst
top-9,quarry_mce,route past the entry limits,-95.1,,-45.0,0,0,,,,,top_second_pass.rst
top-9,quarry_mce,eco stopped on GRT-0703; final from the routed database,-95.1,,-45.0,0,0,,,,,top_second_pass.rst
slice-11,quarry_slice,global route with core M5 at 5.4 um (stopped in detailed route),1.5,,22.2,0,,,0.556,30600,,slice_grid_pitch.rst
slice-11,quarry_slice,global route with core M5 at 2.7 um (trial build),5.9,,24.0,0,,,0.555,30553,,slice_grid_pitch.rst
top-10 trial 2,quarry_mce,global route on interim slice views (full route each pass),-42.2,,-4.6,0,,,0.110,44108,,top_balance_trials.rst
top-10 trial 3,quarry_mce,global route on interim slice views (incremental passes; rejected),-42.7,,-50.6,0,,,0.109,43620,,top_balance_trials.rst
slice-11,quarry_slice,detailed route on the 2.7 um core grid,21.9,,13.6,0,0,,,,,slice_grid_eco.rst
slice-11,quarry_slice,eco stopped twice on DRT-1231 then kept 2597 violations,19.1,,7.1,,2597,,0.558,30703,,slice_grid_eco.rst
slice-11,quarry_slice,sign-off on the routed database without the ECO: IR 0.27% / 0.27%,9.5,,4.2,0,0,4185.0,0.555,,,slice_grid_eco.rst
top-10 trial 4,quarry_mce,global route on slice-11's routed views with per-column resets,-74.5,,-19.3,0,,,0.110,43984,,top_balance_trials.rst
slice-12,quarry_slice,eco (incremental then full release in one session): 2600 violations,,,,,2600,,,,,slice_eco_reroute.rst
slice-12,quarry_slice,eco (every signal net in one detailed route),21.5,,7.6,0,0,,0.558,30703,,slice_eco_reroute.rst
top-10 trial 5,quarry_mce,global route on slice-11's routed views with scan constraints,-35.8,,-20.2,0,,,0.111,44416,,top_balance_trials.rst
top-10 trial 6,quarry_mce,global route as trial 5 with drain clock offset and hold mend,-36.3,,-15.4,0,,,0.111,44389,,top_balance_trials.rst
slice-12,quarry_slice,sign-off: SIGNOFF PASS,12.6,,7.6,0,0,4204.8,0.558,,,slice_eco_reroute.rst
top-11,quarry_mce,global route on slice-12's views (make final-top),-20.7,,-16.8,0,,,0.111,44685,,top_third_pass.rst
top-11,quarry_mce,detailed route (past the entry limits) on slice-12's views,-58.2,,-33.1,0,0,,,,,top_third_pass.rst
top-11,quarry_mce,eco: edits done then stopped in its full reroute at the session's end,-13.4,,-3.2,,,,,,,top_third_pass.rst
slice-13,quarry_slice,global route (slice-11's database again),5.9,,24.0,0,,,0.555,30553,,slice_rebuild.rst
slice-13,quarry_slice,eco (every signal net in one detailed route),21.5,,7.6,0,0,,0.558,30703,,slice_rebuild.rst
slice-13,quarry_slice,sign-off: SIGNOFF PASS,12.6,,7.6,0,0,4204.8,0.558,,0.104,slice_rebuild.rst
eco-trial,quarry_slice,eco routing the changed nets alone: DRT-1231 on scan_en at full-route pace; stopped,,,,,2228,,,,,slice_rebuild.rst
top-B,quarry_mce,place on scratch slice views (grant copies),-18.3,-716.1,,,,,0.094,37607,0.012,top_drain_port.rst
top-C,quarry_mce,tree stage on scratch slice views (port two-entry buffer),12.8,,-26.7,,,,0.108,43449,,top_drain_port.rst
top-D,quarry_mce,tree stage on scratch slice views (drain_ready as last select),-9.7,,-10.9,,,,0.107,42921,,top_drain_port.rst
top-E,quarry_mce,tree stage on scratch slice views (16-bit port copies),-2.9,,-21.9,,,,0.108,42955,,top_drain_port.rst
top-E,quarry_mce,global route on scratch slice views,-74.2,,-40.1,0,,,0.111,44447,,top_drain_port.rst
top-F,quarry_mce,place on scratch slice views (ready registers by the drain_ready pin),-37.4,-159.2,,,,,0.094,37408,0.009,top_drain_port.rst
top-G,quarry_mce,place on scratch slice views (drain pins three tracks apart),13.2,0.0,,,,,0.093,37386,0.008,top_drain_port.rst
top-12,quarry_mce,place on slice-13's views (make final-top),94.4,0.0,,,,,0.093,37508,0.009,top_fourth_pass.rst
top-12,quarry_mce,tree stage,13.2,,-15.5,,,,0.107,43089,,top_fourth_pass.rst
top-12,quarry_mce,global route,4.7,,-15.2,0,,,0.110,44169,,top_fourth_pass.rst
top-H,quarry_mce,global route with one more hold repair after the last full route (branch top-hold),4.7,,-8.1,0,,,0.110,44353,,top_fourth_pass.rst
top-12,quarry_mce,detailed route (past the entry limits) on slice-13's views,18.4,,-29.9,0,0,,,,,top_fourth_pass.rst
top-12,quarry_mce,eco edits (setup met at 40 ps margin; hold to -10.8 ps at the cluster ready ports); full reroute running at the landing,41.1,,-10.8,,,,,,,top_fourth_pass.rst
top-12,quarry_mce,eco again from the routed database (make final-top THREADS=14 at 5a9a718; last hold mend at 10 ps setup),36.6,,-4.2,,0,,0.111,44796,,top_fourth_pass.rst
top-12,quarry_mce,final stage with hold trim (30 registers to a slower flavour; commit 0e142c7),36.6,,2.8,,,,,,0.013,top_fourth_pass.rst
top-12,quarry_mce,signoff run --record (setup +32.0 ps and hold +2.8 ps every mode; fail on four stale pending rows and two new items; IR open),32.0,,2.8,,0,5094.1,,,,top_fourth_pass.rst
signoff-1,quarry_slice,make signoff at d610de8 on the cached stages of slice-13: SIGNOFF PASS,12.6,,7.6,,0,4204.8,,,,make_signoff.rst
signoff-1,quarry_mce,make signoff at d610de8 on the cached stages of top-12: fail on the record alone (renewed since); IR open,32.0,,2.8,,0,5094.1,,,,make_signoff.rst
top-I,quarry_mce,tree stage with a driver beside each slice clock pin (branch top-13),3.3,,-2.2,,,,0.107,43058,,top_clock_context.rst
top-I,quarry_mce,global route (one shift path from a lockup latch at -28.0; +12.4 otherwise),-28.0,,1.2,0,,,0.111,44347,0.010,top_clock_context.rst
slice-13,quarry_slice,signoff run --release at e6f22df (lock compared): SIGNOFF PASS,12.6,,7.6,,0,4204.8,,,,make_signoff.rst
top-I,quarry_mce,detailed route past the entry limits (ten threads; 94 min),,,,0,0,,,,,top_clock_context.rst
top-I,quarry_mce,routed and extracted (ECO's first reading),20.9,,-15.2,,0,,,,,top_clock_context.rst
top-I,quarry_mce,eco (fourteen threads; 180 cells added),42.2,,-3.3,,0,,0.111,44527,,top_clock_context.rst
top-I,quarry_mce,final stage (hold trim of 2 registers; two cluster ready ports of column 3 at -1.5 and -0.9 ps),42.2,,-1.5,,,,,,,top_clock_context.rst
top-I,quarry_mce,make flat-timing on the final stage (setup +40.9 at SS; hold -9.2 at FF in func and shift at 8 cluster port paths),40.9,,-9.2,,,,,,,top_clock_context.rst
top-I,quarry_mce,signoff run --only slack clocks electrical corners parasitics (all five pass),41.4,,1.1,,,,,,,top_clock_context.rst
top-J,quarry_mce,tree stage with the slices 12 ps ahead at SS (branch top-13j),23.5,,2.7,,,,0.107,43209,,top_clock_context.rst
top-J,quarry_mce,global route (within both entry limits),18.0,,-2.1,0,,,0.111,44450,,top_clock_context.rst
top-J,quarry_mce,detailed route within the entry limits (ten threads; 89 min),,,,0,0,,,,,top_clock_context.rst
top-J,quarry_mce,routed and extracted (ECO's first reading),-2.9,,-13.9,,,,,,,top_clock_context.rst
top-J,quarry_mce,eco with the slice input pin hold mend (six threads; 207 cells added; commit 32df173),33.1,,1.2,,0,,0.111,44657,,top_clock_context.rst
top-J,quarry_mce,final stage (hold trim of 2 registers),33.1,,3.0,,,,,,0.003,top_clock_context.rst
top-J,quarry_mce,flat timing on the final stage (setup +17.7 at SS; hold -12.3 at FF in every mode at 20 cluster port paths),17.7,,-12.3,,,,,,,top_clock_context.rst
top-13,quarry_mce,place (make final-top THREADS=8 at e5a8c99; equal to top-12's),94.4,0.0,,,,,0.093,37508,0.009,top_fifth_pass.rst
top-13,quarry_mce,tree stage (equal to top-J's),23.5,,2.7,,,,0.107,43209,,top_fifth_pass.rst
top-13,quarry_mce,global route (within both entry limits; equal to top-J's),18.0,,-2.1,0,,,0.111,44450,,top_fifth_pass.rst
top-13,quarry_mce,detailed route within the entry limits (eight threads; 101 min; equal to top-J's),,,,0,0,,,,,top_fifth_pass.rst
top-13,quarry_mce,eco (eight threads; 108.5 min; equal to top-J's),33.1,,1.2,,0,,0.111,44657,,top_fifth_pass.rst
top-13,quarry_mce,final stage (equal to top-J's; flat timing as top-J),33.1,,3.0,,,,,,0.003,top_fifth_pass.rst
top-13,quarry_mce,signoff run --only slack electrical corners parasitics (all four pass),33.7,,2.5,,,,,,,top_fifth_pass.rst
top-14,quarry_mce,eco with a 30 ps hold margin at the slice pins (make final-top THREADS=14 at 4b3a7ef; 238 cells added; 76.8 min),34.9,,0.8,,0,,0.111,44688,,top_sixth_pass.rst
top-14,quarry_mce,final stage (hold trim of 2 registers),34.9,,2.6,,,,,,,top_sixth_pass.rst
top-14,quarry_mce,flat timing (make flat-timing; hold -12.0 at FF in every mode at 19 cluster port paths),16.0,,-12.0,,,,,,,top_sixth_pass.rst
top-K,quarry_mce,eco with the slice pins queried by themselves and held to 35 ps on the estimate (branch top-k; six threads; 539 cells added; 126.5 min),12.5,,3.5,,0,,0.112,44989,,top_sixth_pass.rst
top-K,quarry_mce,flat timing (func: setup -9.7 at SS at the ready ports of slices 0 and 4; hold -2.4 at FF at slices 3 and 7),-9.7,,-2.4,,,,,,,top_sixth_pass.rst
top-L,quarry_mce,eco with delay chains at the slices' ready and notify pins chosen on the routed extraction (make final-top THREADS=14 at dbbc1d7; 264 cells added; 82.2 min),30.2,,3.9,,0,,0.111,44714,,top_seventh_pass.rst
top-L,quarry_mce,flat timing before the trim (func and shift; hold -1.8 at FF at the ready port of slice 3),17.2,,-1.8,,,,,,,top_seventh_pass.rst
top-L,quarry_mce,final stage with the chain trim (7 cells to a slower flavour; make final-top THREADS=14 at 6ae4c7d),22.2,,3.9,,,,,,,top_seventh_pass.rst
top-L,quarry_mce,"flat timing (make flat-timing; met in func, shift and mbist at SS and FF)",3.3,,3.5,,,,,,,top_seventh_pass.rst
top-L,quarry_mce,signoff run --record (28 pass; OPEN on the IR tool row alone),21.5,,3.9,,0,5088.4,,,0.014,top_seventh_pass.rst
signoff-2,quarry_slice,make signoff at aa7b9b3 from an empty build folder: every stage equal to slice-13 byte for byte (1 h 55 min at 12 threads),21.5,,7.6,0,0,,0.558,30703,,make_signoff.rst
signoff-2,quarry_slice,signoff run --release in make signoff (lock compared): SIGNOFF PASS,12.6,,7.6,,0,4204.8,,,,make_signoff.rst
signoff-2,quarry_mce,make signoff at aa7b9b3: synthesis to detailed route equal to top-13 (route 57 min at 12 threads),,,,0,0,,,,,make_signoff.rst
signoff-2,quarry_mce,make signoff at aa7b9b3: ECO and final stage equal to top-L byte for byte (ECO 63.4 min at 12 threads; layouts 3 h 11 min),22.2,,3.9,,0,,0.111,44714,,make_signoff.rst
signoff-2,quarry_slice,signoff run --release in the second make signoff at aa7b9b3 (no stage rebuilt; lock compared): SIGNOFF PASS,12.6,,7.6,,0,4204.8,,28491,0.104,make_signoff.rst
signoff-2,quarry_mce,signoff run in the second make signoff at aa7b9b3 (29 pass; OPEN on the IR tool row alone),21.5,,3.9,,0,5088.4,,33512,0.014,make_signoff.rst
signoff-2,quarry_mce,flat timing in make signoff (met in func and shift and mbist at SS and FF),3.3,,3.5,,,,,,,make_signoff.rst
slice-14,quarry_slice,place on the RTL of release 1.2 (make final-slice at 64689cb),56.1,0.0,,,,,0.485,26181,0.087,release_1_2.rst
slice-14,quarry_slice,global route,0.1,,16.2,0,,,0.555,30542,,release_1_2.rst
slice-14,quarry_slice,detailed route,-23.1,,-6.8,,0,,,,,release_1_2.rst
slice-14,quarry_slice,eco stopped on GRT-0703 in repair_timing (stage ended),,,,,,,,,,release_1_2.rst
slice-14,quarry_slice,eco with the stopped repair kept (19ffd03),-14.4,,-1.0,0,0,,0.557,30652,,release_1_2.rst
slice-14,quarry_slice,final with the setup flavour swap (14 cells) and hold5160 removed,12.3,,6.5,,0,,,,,release_1_2.rst
slice-14,quarry_slice,signoff run --record: SIGNOFF PASS,16.8,,6.5,,0,4195.6,,,,release_1_2.rst
top-15,quarry_mce,global route stopped on EST-0104 after three routed balance passes,,,,0,,,,,,release_1_2.rst
top-15,quarry_mce,global route with the placement estimate before the SDC (69ee52c),8.8,,-1.4,0,,,0.111,44421,,release_1_2.rst
top-15,quarry_mce,detailed route,10.2,,-13.1,,0,,,,,release_1_2.rst
top-15,quarry_mce,eco (every signal net in one detailed route; 44.2 min),36.4,,3.6,0,0,,0.112,44881,,release_1_2.rst
top-15,quarry_mce,final (no setup swap; one chain cell slower),36.4,,3.6,,0,,,,0.013,release_1_2.rst
top-15,quarry_mce,"signoff run --only slack,clocks,electrical,corners,parasitics,structure: 6 of 6 pass",36.5,,3.6,,,5100.5,,33679,,release_1_2.rst
top-15,quarry_mce,flat timing with slice-14 (func and shift and mbist at SS and FF),11.6,,3.2,,,,,,,release_1_2.rst
signoff-3,quarry_slice,make signoff at 62102b9 on slice-14: global route rebuilt byte for byte and no later stage run,0.1,,16.2,0,0,,0.555,30542,,make_signoff.rst
signoff-3,quarry_slice,signoff run --release in make signoff (lock compared): SIGNOFF PASS,16.8,,6.5,,0,4195.6,,28439,0.091,make_signoff.rst
signoff-3,quarry_mce,signoff run in make signoff at 62102b9 on top-15 (29 pass; OPEN on the IR tool row alone),36.5,,3.6,,0,5100.5,,33679,0.013,make_signoff.rst
signoff-3,quarry_mce,flat timing in make signoff (met in func and shift and mbist at SS and FF),11.6,,3.2,,,,,,,make_signoff.rst
signoff-3,quarry_mce,signoff run --record on top-15 after signoff-3 (figures of signoff-3; OPEN on the IR tool row alone),36.5,,3.6,,0,5100.5,,33679,,make_signoff.rst
