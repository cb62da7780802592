run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,note
tile-place-1,2026-12-23,gae_tile,placement,18.9,0.0,-40.8,,,2019.6,first placed tile; ideal clocks; hold left for repair after the clock tree
top-place-1,2026-12-23,mamey_gae,placement,25.9,0.0,-11.4,,,,first placed top on the lockstep aggregation; ideal clocks
top-place-2,2026-12-23,mamey_gae,placement,48.8,0.0,-12.9,,,8345.7,engines and crossbar restored; leg utilization 52.7%; ideal clocks
tile-cts-1,2026-12-23,gae_tile,clock tree,2.4,0.0,-1.8,,,2150.9,BUFx16f root and 5 levels (263 buffers); latency 189 to 195 ps at SS; 1106 hold cells at 3.9% of cell area; repeater passes left to sign-off; hold miss is the scan return
tile-route-1,2026-12-23,gae_tile,detailed route,7.3,0.0,-7.2,0,0,2168.2,clock band closed but for windows around the clock pins; 15 router violations with 0.2 um windows and none with 0.5 um; hold miss is the scan return
tile-signoff-1,2026-12-23,gae_tile,sign-off,9.5,0.0,1.4,0,0,2165.4,first sign-off before the ECO stage; layout and timing pass; bench checks could not build at the tile; rtl left group_q bits unpaired; no record row
tile-signoff-2,2026-12-23,gae_tile,sign-off,9.9,0.0,-0.5,0,0,2168.3,six input hops miss hold at FF by up to 0.47 ps; bench 67 cycles per node against 64; gatesim fails in the top's RTL
tile-eco-1,2026-12-23,gae_tile,ECO,8.0,0.0,3.1,0,0,2172.0,delay cells chosen per input hop on extracted wires with a 7 ps target; 58 added and 57 swapped; slacks from OpenROAD on the stage's SPEF
tile-signoff-3,2026-12-23,gae_tile,sign-off,10.4,0.0,3.2,0,0,2172.0,25 of 26 checks pass; rtl leaves the group_q array bits unpaired (passed on the same layout in an earlier run); final figures recorded in runs/signoff.csv
top-place-3,2026-12-23,mamey_gae,placement,36.7,0.0,,,,7418.5,crosstalk buffering off in the layout tool's top settings; 2881 buffers; leg utilization 50.0%
top-route-1,2026-12-23,mamey_gae,detailed route,43.5,0.0,1.2,0,7,8122.7,ordinary tree with a driver a tile; tiles balanced at FF on extracted wires (257 to 272 ps) and 385 to 513 ps at SS against 739 to 784 ps at the leg's registers; hold cells 7.2% of cell area; leg 52.6%
top-signoff-1,2026-12-23,mamey_gae,sign-off,48.8,0.0,2.9,0,,8124.3,first whole run: slack passes in both modes; fails equiv rtl ir parasitics electrical constrained levels (listed in signoff/pending)
top-route-2,2026-12-23,mamey_gae,detailed route,16.6,0.0,-12.9,0,7,8255.0,slew and hold round on extracted wires; port buffers; far ties in the end strip; wider far feeds; tiles 213 to 229 ps at FF; hold misses on AXI4 read data inputs in the layout tool only; leg 53.0%
top-route-3,2026-12-23,mamey_gae,detailed route,33.2,0.0,8.8,0,7,8169.6,hold repaired after the tiles are balanced; slew repair with the case ports; far feeds at triple width; far ties under dont_touch; shorts of the incremental route cleared; tiles 186 to 205 ps at FF and 265 to 391 ps at SS against 600 to 656 ps at the leg's registers; hold cells 7.8%; leg 52.7%
tile-signoff-4,2026-12-23,gae_tile,sign-off,10.4,0.0,3.2,0,0,2172.0,SIGNOFF PASS: 27 checks pass and 7 do not apply; rtl rests on random runs for 260 of 8884 points
top-route-4,2026-12-23,mamey_gae,detailed route,26.8,0.0,8.6,0,7,8227.8,row clock tree through the tiles' repeaters; tile clock pins 383.1 to 383.8 ps at SS and 216.8 to 217.1 ps at FF; leg registers 585 to 651 ps at SS; hold cells 8.2%; leg 52.8%
top-signoff-3,2026-12-23,mamey_gae,sign-off,36.0,0.0,8.4,0,7,8229.5,layout of top-route-4; 22 checks pass; open equiv rtl (tile 0 scan input) ir 7.5% electrical (85 scan enable pins) constrained (tile scan enables) levels
tile-signoff-5,2026-12-23,gae_tile,sign-off,10.4,0.0,3.2,0,0,2172.0,SIGNOFF PASS after the top's RTL change; figures recorded
top-signoff-4,2026-12-23,mamey_gae,sign-off,25.3,0.0,8.0,0,7,8362.9,RTL freeze layout; 25 checks pass; ir passes at 2.01% and 2.11%; drc fails on M9 width (16 um straps); electrical open on 102 scan enable pins; levels passed in a run of its own after the tile's
top-grid-1,2026-12-23,mamey_gae,sign-off (ir drc routing grid lvs slack electrical parasitics only),29.3,0.0,9.3,0,7,,four 2 um M9 straps a bump column; drc passes; ir 2.87% on VDD; 119 scan enable pins over slew
top-ir-1a,2026-12-23,mamey_gae,detailed route,20.8,0.0,0.5,5,7,8298.0,grid try: one 16 um M9 strap a net under each bump column and M8 2.0 um at 6.4 um pitch; drop 1.99% VDD and 2.10% VSS; fails the kit's M9 width rule (22 markers); 5 global route edges over the adjusted capacity by the AXI4 port buffers; hold cells 9.1%
top-ir-1b,2026-12-23,mamey_gae,detailed route,21.0,0.0,-0.1,0,7,8296.6,committed grid: four 2 um M9 straps a net under each bump column; M8 2.0 um at 6.4 um pitch; macro M5 0.216 um; drop 2.86% VDD and 2.27% VSS; hold miss in the layout tool only; hold cells 9.05%
top-ir-1c,2026-12-23,mamey_gae,detailed route,,,,0,9,,grid try: M9 nets interleaved at 6.67 um pitch; 2 M6 shorts by the AXI4 port buffers stopped extraction; on top-ir-1b's placement the drop read 2.65% VDD and 2.43% VSS
handoff-pins,2026-12-23,mamey_gae,hand-off,,,,,,,make handoff on the snapshot of tile-signoff-5 and top-grid-1: fails on the stale top sign-off folder (top-signoff-4); passes with the partial run of top-grid-1; GDS holds the tile in all 8 instances; pin check 0 mismatches
handoff-views,2026-12-23,gae_tile,hand-off,,,,,,,tile views against flat timing at 2566 crossing pins: view optimistic by at most 2.1 ps hold and 1.2 ps clock-to-output at FF; a 3 ps margin on the views proposed; Liberty check passes on SS FF TT
tile-signoff-6,2026-12-23,gae_tile,sign-off,6.4,0.0,3.7,0,0,2183.6,SIGNOFF PASS at the 58% outline: die 3870.6 um2 (goal 3905); utilization 58.8%; edge strips at 40%; drop 0.27% VDD 0.29% VSS; 7.52 mW
so_top_a,2026-12-23,mamey_gae,detailed route,34.7,0.0,5.7,0,5,,first route at the new outline: AXI4 port buffers in the port fence; six 2 um M9 straps a column; scan enable tree at placement; power 290.8 mW with the tiles counted; drop 2.74% VDD 2.19% VSS; 18 scan enable pins over slew; DRC and routing pass (the five router markers at tile 0 are false markers at a block edge)
so_top_b,2026-12-23,mamey_gae,detailed route,24.7,0.0,11.4,0,5,,"M8 out to the notch and an M7 strap of each net inside the leg's east edge; scan enable tree with a 30% slew margin; drop 2.62% VDD 2.19% VSS; slew, DRC, LVS and routing pass"
so_ir_e1,2026-12-23,mamey_gae,detailed route,19.9,0.0,12.0,0,5,,two M7 straps of each net over every macro; drop 2.50% VDD (17.5 mV) 1.60% VSS
so_top_c,2026-12-23,mamey_gae,detailed route,22.6,0.0,11.9,0,5,,seven VDD and five VSS M9 straps a column; drop 2.42% VDD 1.73% VSS; slew passes; leg 51.99% fails the own utilization check
so_top_e1,2026-12-23,mamey_gae,detailed route,31.7,0.0,12.0,0,5,,leg sized at 53%: utilization 52.7%; drop 2.33% VDD; 25 scan enable pins over slew at 358 ps (30% margin) and 337 ps (50% margin) on one net of 24 pins over 72 um
so_top_e1c,2026-12-23,mamey_gae,detailed route,9.3,0.0,8.7,0,5,,"slew repair on extracted wires with scan_en free: slew, slack and routing pass; hold cells 9.48% in the flow's count"
port-timing-1,2026-12-24,mamey_gae,port timing,,,,,,,release databases with the top sign-off extraction: ports counted from the mean clock arrival; worst AXI4 output 135.9 ps at SS (was 137.9 against the reference register; sign-off 173.6 takes its late arrival); worst AXI4 input 54.8 ps (both timers 17.2); check of the reference fails on the old method
top-markers-1,2026-12-24,mamey_gae,detailed route,,,,,5,,the five router markers on M4 at tile 0 west pins: the five nets that drop a V3 via onto a pin inside the abstract M4 obstruction; the checker that sign-off runs raises none there; the kit deck reads the GDS clean at all five; sign-off DRC sampled two of them
handoff-top-views,2026-12-24,mamey_gae,hand-off,,,,,,,own abstract and five views from the final top database on sign-off extraction: abstract and Liberty checks pass; without margins the views read up to 8.2 ps optimistic on hold; margins of 3 ps setup 10/6 ps hold and 3 ps clock-to-output leave none of 6294 port checks optimistic; 16 planted faults fail
so_ir_a,2026-12-24,mamey_gae,detailed route,,,,,,,sign-off power and ir on the make signoff databases with the tile's report: 290.4 mW; drop 2.3336% VDD 1.7261% VSS in the leg; at the tiles' nodes 4.23 mV (0.60%) VDD at u_tile_0 and 4.65 mV (0.66%) VSS at u_tile_1
so_ir_b,2026-12-24,mamey_gae,detailed route,,,,,,,as so_ir_a with the tile's run folder renamed under build/; sign-off still found its report there and counted 290.4 mW
so_ir_b2,2026-12-24,mamey_gae,detailed route,,,,,,,as so_ir_a with no report of the tile under build/: 230.2 mW; same worst drop in the leg; tiles' nodes at 0.008 mV at most
signoff-0d29b5e79f-20261224T074129Z,2026-12-24,both,sign-off,32.4,0.0,8.3,0,5,8348.5,"release 1.0.1: make signoff 21 passed 0 failed; SIGNOFF PASS at both levels; make handoff, view-timing, handoff-check-faults and --release at both levels pass on its databases; top setup and hold are the top's, the tile's are +6.4 and +3.7 ps"
so_tile_sp1,2026-12-24,gae_tile,sign-off,5.4,0.0,5.0,0,0,2192.1,10 spare groups (150 cells) after global placement; SIGNOFF PASS; utilization 59.0% (58.6% without spares); hold cells 5.71%; drop 0.31% VDD 0.34% VSS
so_top_sp1,2026-12-24,mamey_gae,sign-off,39.4,0.0,11.1,0,7,8378.0,54 spare groups (810 cells) over the leg; SIGNOFF PASS; leg 53.0% (52.8% without spares); hold cells 8.63%; drop 2.32% VDD 1.72% VSS; router markers only at tile 0's west pins
top-eco-1,2026-12-24,mamey_gae,metal-only ECO,39.4,0.0,11.1,0,7,8378.0,"inverter pair from spare_g00 after u_cfg_regs.layer_pending; SIGNOFF PASS; frozen: 0 cells moved, 4 nets rerouted; GDS differs on M1 to M4 and V1 to V3 only"
top-markers-2,2026-12-24,mamey_gae,detailed route,,,,,7,,"release 1.1 (signoff-940c61fa25-20261224T143902Z): seven router markers on M4 at tile 0 west pins, each a net that drops a V3 via at x 201.321 onto a pin inside the abstract M4 obstruction (two more drop one at 201.357 with no marker); kit deck clean at all seven on a flat clip; sign-off DRC windows hold two; sign-off routing check raised a short at one in one tile size and kept none"
signoff-940c61fa25-20261224T143902Z,2026-12-24,both,sign-off,23.1,0.0,8.0,0,7,8412.1,"release 1.1: make signoff 24 passed 0 failed; SIGNOFF PASS at both levels; make handoff (58 files), view-timing, handoff-check-faults and --release at both levels pass on its databases; top setup and hold are the top's, the tile's are +5.4 and +5.0 ps"
top-eco-1-r11,2026-12-24,mamey_gae,metal-only ECO,23.1,0.0,8.0,0,7,8412.1,"top-eco-1 on release 1.1's databases in a scratch copy: 41 s stage; SIGNOFF PASS 30 (frozen 14 of 14); 0 cells moved, 4 nets rerouted; GDS differs on M1 to M4 and V1 to V3 only"
tile-metal-eco-1,2026-12-24,gae_tile,metal-only ECO,5.4,0.0,5.0,0,0,2192.1,"eco/tile-eco-1.tsv on release 1.1's tile in a scratch copy: 4 s stage; SIGNOFF PASS 28 (frozen 10 of 10, M6 and V5 kept); 0 cells moved, 4 nets rerouted; GDS differs on M1 to M5 and V1 to V4 only"
write-error-bench-1,2026-12-24,mamey_gae,bench,,,,,,,"bench of cf3983c (WRITE_ERROR checks) on release 1.1 RTL: bench 10 of 12 runs pass, regs and reset_cfg fail on the new checks as they must; coverage and mutants error on the failing runs; unit benches 4 of 5, cfg_regs lacks the error_write port"
write-error-bench-2,2026-12-24,mamey_gae,bench,,,,,,,"bench of cf3983c on the WRITE_ERROR RTL (merge 58789a2): bench 12 of 12, coverage 100% lines and branches, mutants 28 of 30 and control 17 of 20 with the five known survivors; unit benches 5 of 5; bound checks 12 of 12; recorded in write-error-bench-1"
top-patch-1,2026-12-24,mamey_gae,metal-only ECO,,,,,7,,"write error patch trials on a rebuild of release 1.1: 13 new-synthesis gates over 24 base nets mapped to 22 spare gates plus 4 spare flip-flops; routing at M7 changed M7 and V6, held untouched nets with M6 as top layer changed M1 to M6 and V1 to V5 only; trial sign-off failed the old bench, frozen clock_tree (spare flop on another clock leaf, fixed) and levels/record (copied tile run)"
signoff-5cf8739c3a-20261224T211812Z,2026-12-24,both,sign-off,24.3,0.0,7.7,0,7,8412.1,"first release 1.2 run: make signoff 27 passed 1 failed (holdbuf-check found no place.def of the patched top); SIGNOFF PASS at both levels (top 31, frozen 13 of 13); setup and hold are the top's"
signoff-91536aa8ff-20261224T231554Z,2026-12-25,both,sign-off,24.3,0.0,7.7,0,7,8412.1,"release 1.2: make signoff 28 passed 0 failed; SIGNOFF PASS at both levels (top on the patch variant, frozen 13 of 13); base GDS equal to release 1.1 by digest; masks M1 to M6 and V1 to V5; make handoff (58 files, clean), view-timing and handoff-check-faults pass; --release PASS at both levels; setup and hold are the top's, the tile's +5.4 and +5.0 ps"
power-breakdown-1,2026-12-25,mamey_gae,analysis,,,,,,,"release 1.2's 288.4 mW split by scripts/power_breakdown.py: macro clock pins 116.3 mW (every edge, enabled or not), added macro figures 80, tiles 58.3, the top's own cells 30.7"
power-gate-1,2026-12-25,mamey_gae,clock tree,15.6,0.0,-0.3,,,,"36 memory clock gates (ICGx1 of the RTL) in place of the leaf buffer copies: 190 ps into the 25 fF pins, memory clocks 688 to 823 ps at SS against a register mean of 624; stopped before routing"
power-gate-2,2026-12-25,mamey_gae,routed,18.0,0.0,10.5,,,8465.7,"gates swapped to ICGx8DC: power 222.3 mW (sign-off power check), hold share 8.11%; own skew check failed at SS, 109.9 ps (top registers 537.8 to 632.2 ps) because tree buffers with 4 to 7 gates on them took 68 to 84 ps"
power-gate-3,2026-12-25,mamey_gae,routed,18.4,0.0,12.0,,,8488.5,"each tree buffer feeding memory gates resized back to its arrival before them: skew 62.5 ps SS, 30.5 FF; sign-off power 222.2 mW, slack +27.6 / +11.4 ps, electrical, clocks, equiv and gatesim pass; recorded in power-recovery-1"
signoff-3bcc4de835-20261225T051031Z,2026-12-25,both,sign-off,27.6,0.0,11.4,0,7,8490.2,"release 1.3's first release run: make signoff 26 passed 1 failed (pin-compare: 95 of the top's west-edge pins moved up to 3.3 um from release 1.2's); SIGNOFF PASS at both levels (tile 28, top 30); power 222.2 mW; drop 1.44% / 1.10%; skew 62.5 / 30.5 ps; hand-off not run; recorded in release-1.3-run-1"
ci-3bcc4de,2026-12-25,both,continuous integration,,,,,,,".ci/run on a clean clone of 3bcc4de with an empty HOME on four cores: 8 of 8 passed in about 2,810 s"
power-gate-4,2026-12-25,mamey_gae,routed,20.4,0.0,11.4,,,8494.6,"signal pins placed from release 1.2's list (commit bed0833): all 832 at release 1.2's places in the final DEF; own skew 65.3 / 36.6 ps, hold share 8.09%, leg 53.3%, SLVT 5.9%, channels pass; 54 spare groups; the router took 965 s with the same 7 markers at tile 0"
top-signoff-fixed-pins,2026-12-25,mamey_gae,sign-off,28.0,0.0,11.4,0,7,8496.4,"whole top sign-off with --record on the pin-fixed rebuild (bed0833), outside make signoff: 28 passed, levels failed only because the tile's report was release 1.2's copy; power 222.4 mW; then make top-views pin-compare PASS at both levels; runs/signoff.csv top rows renewed"
ci-414fb84,2026-12-25,both,continuous integration,,,,,,,".ci/run on a clean clone of 414fb84 (pin fix) with an empty HOME on four cores: 8 of 8 passed"
signoff-bb71e66b64-20261225T092217Z,2026-12-25,both,sign-off,28.0,0.0,11.4,0,7,8496.3,"release 1.3's release run (commit bb71e66, clean clone, empty HOME): make signoff 27 passed 0 failed in 7343 s; SIGNOFF PASS at both levels (tile 28, top 30); power 222.4 mW against the 245 mW goal; drop 1.98% / 1.10%; skew 65.3 / 36.6 ps; pin comparison equal to release 1.2 at both levels; then handoff (58 files), view-timing, handoff-check-faults (17 of 17), --release at both levels (28, 30) pass and signoff-record changes no figure; recorded in release-1.3"
top-eco-2-signoff-1,2026-12-25,mamey_gae,sign-off,28.0,0.0,11.4,,,8496.3,"whole sign-off of the inverter-pair ECO (eco/top-eco-2.tsv, spare_g23) on release 1.3's base: 30 passed, frozen 14 of 14; failed only record, because runs/signoff.csv held no rows under mamey_gae.eco; make top-eco-record then wrote them (commit 5cd60c9)"
top-eco-2-signoff-2,2026-12-25,mamey_gae,sign-off,28.0,0.0,11.4,,,8496.3,"whole sign-off of the inverter-pair ECO (eco/top-eco-2.tsv) on release 1.3's base again, with the variant's rows committed (5cd60c9): SIGNOFF PASS mamey_gae.eco, 31 passed, frozen 14 of 14, in 4804 s"
ci-05f68a7,2026-12-25,both,continuous integration,,,,,,,".ci/run on a clean clone of 05f68a7 (release 1.3's sources, pending list emptied) with an empty HOME on four cores: 8 of 8 passed in 2985 s"
view-timing-1,2026-12-25,both,view timing,,,,,,,"make view-timing on release 1.3's databases with both methods counting the port budgets from the views' register: scan_in into tile 0 at SS hold -1.6 ps (was +13.6 ps), 0 of 20216 comparisons optimistic, view compare PASS; the run check fails on the branch's commit; make view-timing-faults 2 of 2; recorded in view-timing-1"
pin-access-1,2026-12-25,gae_tile,views,,,,,0,,"abstract with drawn M4 less the pins within 0.2 um of the west and east edges (flow/tile/views.tcl): the router's checker on release 1.3's routed top finds 0 markers where it found 7 at tile 0's west pins; edge check PASS on release 1.3's tile and the current build, FAIL on both old abstracts; make tile-edge-faults 2 of 2; top not routed"
ci-c1df8e7,2026-12-25,both,continuous integration,,,,,,,".ci/run on a clean clone of c1df8e7 with an empty HOME on cores 10-13: 12 of 12 passed in 1999 s, every check on one core, the top's mutant check 1999 s; recorded in ci-time-1"
ci-efe8d46,2026-12-25,both,continuous integration,,,,,,,".ci/run on a clean clone of efe8d46 with an empty HOME on cores 10-13: 12 of 12 passed in 1668 s, the top's mutant check on two cores in 1241 s; recorded in ci-time-1"
ci-efe8d46-fault,2026-12-25,both,continuous integration,,,,,,,".ci/run as ci-efe8d46 with a planted fault in rtl/tile_pe_column.sv (group sums from 1), not committed: 5 passed, 7 failed in 1229 s, make ci failed; recorded in ci-time-1"
gap-769-tile,2026-12-25,gae_tile,sign-off timing,-58.6,-16890,5.0,,,,"release 1.3's routed tile timed at 769 ps: 316 input hops, 108 PE column paths; repeater passes -46.1 ps against the limits' 733 ps outside share; recorded in gap-769"
gap-769-top,2026-12-25,mamey_gae,sign-off timing,-36.0,-734,,,,,"release 1.3's routed top timed at 769 ps: crossbar and read-modify-write, edge fetch; min_period of the 833 ps tile view; recorded in gap-769"
tile-769-it1,2026-12-25,gae_tile,sign-off timing,,,-22.1,,,,"rebuilt at 769 ps with release 1.3's flow: setup met, 316 input hops miss hold at FF; SLVT 32.1%; recorded in closure-769-1"
tile-769-it3,2026-12-25,gae_tile,sign-off timing,-6.9,-38.6,-2.3,,,,"SLVT tree (insertion 103 to 132 ps at SS) and chain input registers; recorded in closure-769-1"
tile-769-it10,2026-12-25,gae_tile,sign-off timing,,,-0.09,,,,"chain input registers held in SLVT through repair; setup met; SLVT 32.5%; recorded in closure-769-1"
tile-769-it15,2026-12-25,gae_tile,sign-off timing,,,,,,,"threshold recovery and trim, ECO margins 4 / -2 ps: setup and hold met at every corner and mode; SLVT 20.6%; utilization 59.2%; recorded in closure-769-1"
top-769-it16,2026-12-25,mamey_gae,sign-off timing,-25.6,-25.6,,0,0,,"leg width held; router's checker clean; m_axi_rvalid into the read port's main gate enable; recorded in closure-769-1"
top-769-it17,2026-12-25,mamey_gae,sign-off timing,,,,0,0,,"SLVT gates and port buffers on interface enables: 36 of 36 slack items pass; flow's own setup +27.7 ps hold +8.7 ps; hold cells 7.79%; leg 53.0%; recorded in closure-769-1"
release-1.4-run-1,2026-12-25,both,sign-off,,,,0,521,,"make signoff on a clean clone of 388e1d8: tile OPEN (26 passed; sdc, record open); top stopped after its routing check failed on 521 end-of-line markers at the drawn tile abstract's edge pins; recorded in release-1.4-run-1"
release-1.4,2026-12-25,both,sign-off,0.6/37.0,0.0,0.2/10.6,0,0,2199.3/8451.6,"make signoff on a clean clone of 0546a8f (run signoff-0546a8f4b3-20261225T183554Z): tile OPEN 26 passed (sdc: repeater limit; record), top OPEN 28 passed (levels, record); top-view-timing step failed on the grade's file; 234.4 mW; recorded in release-1.4"
scan-enable-1,2026-12-26,both,sign-off timing,,,,,,,"scan_en freed on the flat design at SS and FF: 35,644 flip-flop and 363 clock-gate enables reached, latest arrival 5,156 ps (tile 7), wait 4,823 ps at SS, hold 518 ps at SS; stated to the tester as 5,000 and 600 ps; recorded in scan-enable-1"
release-1.5-run-1,2026-12-26,both,sign-off,0.6/23.5,0.0,0.2/10.1,0,0,2199.3/8807.1,"make signoff on a clean clone of d966721 (run signoff-d966721b70-20261226T032226Z): 28 passed, top OPEN on record only (figures of 833 ps); make signoff-record renewed them; its hand-off failed on two unclaimed scan enable logs; recorded in release-1.5"
release-1.5,2026-12-26,both,sign-off,0.6/23.5,0.0,0.2/10.1,0,0,2199.3/8807.1,"make signoff on a clean clone of 3465559 (run signoff-3465559a1c-20261226T053153Z): 29 of 29 steps passed, SIGNOFF PASS tile 28 and top 30; --release PASS at both levels; hand-off 63 files; 235.0 mW; recorded in release-1.5"
ci-3b87af4,2026-12-26,both,CI,,,,,,,".ci/run on a clean clone of 3b87af4 with an empty HOME on four cores: 12 of 12 passed in 1,418 s"
