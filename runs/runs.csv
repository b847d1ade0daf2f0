run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-first-synthesis,ltssm_tile,synth,,,,,,4095.8,32295 cells; ALIGN_OFFSETS 32; merge queue 8549 cells
tile-ci-shift-gated-registers,ltssm_tile,globalplace,,,,,,,shift mode 6861 unconstrained endpoints before the fix and 0 after
top-scan-ports-at-line-rate,ltssm_top,place,-255.3,-608822.5,,,,,scan_en and scan_in timed at 1000 ps; repair of 4308 endpoints stopped
top-scan-ports-at-line-rate,ltssm_top,place,87.3,0.0,-7.7,,,4508.5,after dropping scan_en paths and ten cycles on scan ports; ideal clocks
tile-placed,ltssm_tile,place,146.6,0.0,19.2,,,4422.0,31143 cells; 58.3% utilization; SLVT 0.0%; ideal clocks
top-placed,ltssm_top,place,87.3,0.0,-7.7,,,4508.5,28157 own cells; SLVT 0.1%; tiles by placed views with ideal clocks
check-floorplan-bad-setting,ltssm_tile,place,,,,,,,scratch settings with M7: 1 check failed; committed settings: all passed
early-signoff-placed,ltssm_tile,place,,,,,,,exceptions fixed; sdc fails for want of [[timing.port]] entries
early-signoff-placed,ltssm_top,place,,,,,,,5 unconstrained endpoints from tied tile outputs; sdc fails for want of port entries
tile-cts-chain-order,ltssm_tile,cts,58.4,0.0,8.2,,,5112.5,chains by position: 5742 hold buffers; 67.4% utilization
tile-cts-chain-order,ltssm_tile,cts,45.8,0.0,9.3,,,4808.2,chains by clock gate: 1534 hold buffers; 63.4% utilization
top-tie-fanout,ltssm_top,place,10.4,0.0,1.1,,,4515.3,one tie per module: 3 slew violations at the reset synchroniser
top-tie-fanout,ltssm_top,place,9.4,0.0,1.7,,,4517.2,a tie per load and 10% repair margins: no slew violations
tile-placed,ltssm_tile,place,125.1,0.0,19.2,,,4428.0,31279 cells; 58.4% utilization; SLVT 0.0%; after tie and margin changes
top-placed,ltssm_top,place,9.4,0.0,1.7,,,4517.2,28260 own cells; SLVT 0.1%; tiles by placed views with ideal clocks
top-merged-pipeline-registers,ltssm_top,place,5.3,0.0,3.6,,,4518.0,merged timestamp stage drove tiles 5 to 7; 598 ps slew at u_tile7
top-placed,ltssm_top,place,38.9,0.0,-4.8,,,4854.5,pipeline_delay kept; 29595 own cells; SLVT 0.0%; no electrical violations; ideal clocks
early-signoff-placed,ltssm_tile,place,,,,,,,last run: lock placement exceptions constrained sdc all pass (PARTIAL)
early-signoff-placed,ltssm_top,place,,,,,,,last run: lock placement exceptions constrained sdc all pass (PARTIAL)
tile-routed,ltssm_tile,route,49.6,0.0,8.0,0,0,4816.4,34308 cells; 63.5% utilization; first report (+202/-9.3) had no parasitics loaded (see Correction)
tile-signoff-first,ltssm_tile,signoff,49.6,0.0,8.0,0,11471,4816.4,first whole run: routing/drc/lvs fail from dropped router patches; IR 0.364%; power 12.5 mW
tile-hold-eco,ltssm_tile,eco,49.6,0.0,8.0,,0,4816.4,SPEF read per corner; no hold miss (SS +26.7 FF +8.0); 0 cells added; the finish report had no parasitics
tile-hold-eco,ltssm_tile,eco,,,,,,,trial with a 9 ps margin: 16 buffers and 31 nets; detailed route rerouted the whole tile; stopped at 12 min
top-stock-clock-tree,ltssm_top,cts,-3912.7,-4989196.5,-4593.5,,,,trial of the stock tree: macro and register trees apart; needs the spine trunk (stopped)
tile-signoff,ltssm_tile,signoff,30.2,0.0,10.4,0,0,4983.2,whole run SIGNOFF PASS; recorded in runs/signoff.csv; 36591 cells; IR 0.390%; port skew 17.0 ps; 3 control mutants survive
top-clock-trunk,ltssm_top,cts,4.3,0.0,4.9,,,5941.0,trunk and gate balancing; 7099 hold buffers; tiles 56 ps early at SS from a needless register stage (tolerance added)
top-signoff-first,ltssm_top,signoff,-9.1,-20.6,-17.9,0,0,5826.1,first whole run: open grid ir slack clocks electrical; IR 7.90% VDD after the supply-pin fix; port skew 43.6 ps; flat hold -18.6 ps
tile-signoff,ltssm_tile,signoff,30.2,0.0,10.4,0,0,4983.2,repeated whole with the final bench (12 runs): SIGNOFF PASS; mutants 30 of 30 and 20 of 20
tile-precoding-signoff,ltssm_tile,signoff,44.7,0.0,11.6,0,0,5145.7,RTL 2aa26ae with precoding in the frozen outline: SIGNOFF PASS whole with --record; 38295 cells; 4025 hold buffers; IR 0.394% at the peak window (13.57 mW)
top-signoff,ltssm_top,signoff,7.2,0.0,3.9,0,0,5840.1,rebuilt on the precoding tile with the new grid and 3 repair rounds: SIGNOFF FAIL on stale pending rows of slack and clocks (both pass); open ir (3.20% VDD 1.06% VSS at 132 mW) and electrical (slew 336.5 ps on one net); DRC passes; port skew 39.4 ps; flat hold -36.6 ps
precoding,ltssm_tile,synth,,,,,,4130.0,RTL 2aa26ae: tracker 1025 -> 1613 cells a lane; tile 33053 cells with 600 ps ABC mapping; 60.3% placed in the frozen outline; new checks fail on RTL without precoding
top-ir-grid,ltssm_top,floorplan,,,,,,,cause of the first top's IR (VDD M8 straps 10.8 um from the bump rows); new M8/M9 grid: scratch analysis 0.94% VDD 1.01% VSS (tiles only); check-bumps seen to fail on the old feed points
ci-clean-clone,both,ci,,,,,,,clean clone of baab348 with an empty HOME: .ci/run 13 of 13 in 901 s
top-ir-rows,ltssm_top,floorplan,,,,,,,cause of 3.20% VDD: the spine's lowest rail (y 83.97 um) lay on the grid halo's edge and had no M5 via over the tiles; grid halo 1.0 um under the rows' 1.08 um; M5 reaches the rail in the new floorplan; check-bumps matches
top-flat-views,ltssm_top,signoff,15.9,0.0,-3.8,,,,flat timing on 37a1231's databases: tile halves of 3641 crossing nets unannotated (-36.6 ps); joined SPEF: hold -3.8 ps FF where the views read +6.4 ps (views carry late arcs); check seen to fail on a tile SPEF short of 3733 nets (29864 unannotated)
top-signoff-closure,ltssm_top,signoff,16.4,0.0,3.6,0,0,5834.8,flow of e830213 (lowest rail fed; fanout limit 32; tile arcs derated 0.89 early in the repair stage); 3 repair rounds 132 min; SIGNOFF PASS whole with --record; IR 1.14% VDD 1.03% VSS at 131.8 mW; slew 289.6 ps worst; port skew 36.5 ps; 41180 cells; 10046 hold buffers; flat hold -4.2 ps FF setup +4.3 ps SS
ir-peak,both,signoff,,,,,,,peak window: tile 0.394% VDD 0.377% VSS at 13.57 mW; top 1.140% VDD 1.032% VSS at 131.8 mW; both at 1.25 times 1.912% VDD 1.763% VSS against 3%
ci-clean-clone-1d72f19,both,ci,,,,,,,clean clone of 1d72f19 with an empty HOME: .ci/run 13 of 13 in 975 s
release-bars,both,signoff,16.4,0.0,3.6,0,0,,signoff run --release on the databases of 1d72f19: SIGNOFF PASS ltssm_tile (28 passed) and ltssm_top (30 passed; record 25 of 25); release withheld: flat hold -4.2 ps and port skew 36.5 ps
ci-clean-clone-fbdf742,both,ci,,,,,,,clean clone of fbdf742 with an empty HOME: .ci/run 13 of 13 in 911 s
top-eco,ltssm_top,eco,17.0,0.0,4.0,0,0,5865.8,flow of e81bb74: make eco-top on the repaired top in 2 rounds (49 and 42 min on 12 threads); 11 port registers moved to leaves near the mean and 1 empty leaf removed; 427 hold buffers with 18 ps of hold uncertainty at the tiles' clock pins; in-flow port registers 36.5 -> 26.5 ps from the mean at SS
top-signoff-eco,ltssm_top,signoff,16.3,0.0,4.0,0,0,5865.8,databases of e81bb74: SIGNOFF PASS whole with --record (29 passed); port skew 26.5 ps SS 21.9 TT 20.1 FF; IR 1.14% VDD 1.03% VSS at 131.9 mW; clock-pin slew 47.4 ps TT; 41606 cells; 10473 hold buffers
flat-eco,both,flat,0.5,0.0,0.7,,,,flat timing of both netlists on the databases of e81bb74: PASS; hold +4.0 ps func FF and +0.7 ps shift FF; setup +0.5 ps SS on record_ready; 0 unannotated loaded drivers
checks-eco,both,checks,,,,,,,own checks on the databases of e81bb74: all pass; check-targets 16 of 16; scan-shift 0 wrong bits on all chains of both levels; check-views tile 26 of 26 and top 25 of 25
release-eco,ltssm_top,signoff,16.3,0.0,4.0,0,0,5865.8,signoff run --release on the databases of e81bb74: SIGNOFF PASS ltssm_top (30 passed; record 25 of 25); the tile's release run on its unchanged databases passed before (28 passed)
ci-clean-clone-f7ddcd7,both,ci,,,,,,,clean clone of f7ddcd7 with an empty HOME: .ci/run 13 of 13 in 991 s (a tile build on 12 threads ran beside it)
tile-rebuild-empty,ltssm_tile,finish,,,,,,,clone of e81bb74 with an empty build/: make finish-tile views-tile in 2947 s; netlist DEF and views byte-identical to the signed-off tile's; GDS the same cells and geometry (header dates differ)
eco-round1-repeat,ltssm_top,eco,11.8,0.0,-2.3,0,0,,committed form of the ECO stage (ECO_ROUND=1) in a clone of f7ddcd7 on a copy of 5_repaired.odb: byte-identical round1.odb to the one released; same moves; same router iterations; same after1 figures (FF hold -2.3 ps left for round 2)
ci-clean-clone-1a6e162,both,ci,,,,,,,clean clone of 1a6e162 with an empty HOME: .ci/run 13 of 13 in 911 s
ci-clean-clone-8813bd1,both,ci,,,,,,,clean clone of 8813bd1 on a new machine with an empty HOME: .ci/run 13 of 13 in 1022 s (the tile's detailed routing on 12 threads ran beside it)
signoff-clean,both,signoff,16.3,0.0,4.0,0,0,5865.8,clone of 8813bd1 on a new machine with an empty build/: make signoff SIGNOFF_JOBS=12 in 23783 s; SIGNOFF PASS ltssm_tile (27) and ltssm_top (29; lock not applicable in the clone's folder); every own check passes; check-targets 16 of 16; tile files byte-identical and top figures equal to the release's
ci-clean-clone-df6ae76,both,ci,,,,,,,clean clone of df6ae76 with an empty HOME: .ci/run 13 of 13 in 1031 s on an idle machine
clock-census-1.0,both,final,,,,,,,census of the 1.0 final databases (make clock-census): hold buffers tile 4025 and top 10473 (top 61% on the lane inputs; tile 34% scan shift); mean clock arrival at SS tile 221.6 ps (199.6 from its pin) and top 481.2 ps (tile pins 294.7 + tile tree 199.6; 93.9 ps of clk_tree_delay on the top registers); clock network 36% of power at both levels
flat-timing-budgets,both,flat,16.3,0.0,4.0,,,,make flat-timing on the release 1.0 results with the port budgets counted from the same registers as sign-off (every line_clk and fabric_clk register of the top: 8051 and 360; tiles left out): setup at SS 0.5 -> 16.3 ps and shift hold at FF 0.7 -> 4.0 ps; every mode and corner now equals sign-off; a missing SPEF fails
tile-clock-tree,ltssm_tile,signoff,39.2,0.0,9.2,0,0,4851.6,SLVT BUFx12f tree with 20-flop leaves and no dummy loads; hold with HB4xp67 at 12 ps: SIGNOFF PASS whole with --record; 34414 cells; 998 hold buffers; views mean 160.3 ps SS (199.6); sign-off mean 180.3 ps; 12.09 mW (13.57); IR 0.383%
top-trunk,ltssm_top,cts,28.1,0.0,5.0,0,,5394.9,inverter trunk on M6 to the tile pins and a register tap per column with the tile views of wip-tile (flow/cts.tcl run O; make cts-top gives the same): tile pins 173.2 ps SS / 122.0 FF; top mean 329.8 / 213.6 against tile registers 333.4 / 229.4; lane input registers 18.1 ps before the mean at SS; 3464 hold buffers after the tree (1.0: 6914); global route 0 overflow with the trunk on M6; not routed in detail
incremental-repair,ltssm_top,repair,9.4,0.0,2.1,,0,5829.9,make repair-top with patch rounds (flow/patch.tcl) on a copy of the 1.0 routed top at 6 routing threads: 2 rounds of 1243 and 35 changed cells (2872 and 268 nets routed again) with 0 router violations and 0 misses; 4275 s against 9004 s for the three whole-die rounds of 1.0 on 12 threads; two runs that destroyed only the touched nets stopped with DRT-1231 in the router's third pass
ci-clean-clone-49de21e,both,ci,,,,,,,clean clone of 49de21e with an empty HOME: .ci/run 13 of 13 in 1275 s on CI_JOBS=4 (niced) beside the top's repair stage on 12 threads
top-rebuild-1.1,ltssm_top,route,24.7,0.0,-3.2,0,0,5337.4,top rebuilt on the release 1.1 tile through routing (make route-top at af2bd02's flow): sign-off timing on 5_routed mean clock arrival 341.1 ps SS (481.2 in 1.0) and port skew 31.2 ps; 1954 HB4xp67 hold buffers; repair stage's first run stopped at 253 router spacing violations on clock nets destroyed as straddling (fixed in eaf880e)
top-trunk-second,ltssm_top,cts,29.0,0.0,5.0,0,,5169.1,second attempt at the top's 330 ps (make cts-top at e478f17 on the first routed top's placement): trunk annotation with the pi model in the timer's order and wires fitted to that top's extraction (tile pins 183.8 ps SS / 134.4 FF against 180.0 / 141.3 extracted; before 173.2 / 122.0); no dummy loads; BUFx12f leaves of 20 registers; top mean 343.1 / 226.9 (first attempt's estimate 329.8 / 213.6 and routed 341.1 / 236.2); 744 hold buffers after the tree (911); 31786 cells; port registers at most 27.5 ps from the mean at SS; global route 0 overflow with the trunk on M6 and M7; not routed in detail
ci-clean-clone-8b7c520,both,ci,,,,,,,clean clone of 8b7c520 with an empty HOME: .ci/run 13 of 13 in 1168 s on CI_JOBS=4 (niced) beside the top's repair stage on 12 threads
release-1.1-build-tile,ltssm_tile,signoff,39.2,0.0,9.2,,0,4851.6,make signoff SIGNOFF_JOBS=12 from an empty build/ in a clean clone of e7e1d28 beside the lock: tile SIGNOFF PASS (28 passed); 34414 cells; 998 HB4xp67 hold buffers; mean arrival 160.3 ps SS in the views; 12.09 mW at the peak window; SLVT 1146 of 34414 cells (runs/release-1.1.rst)
release-1.1-build-top,ltssm_top,signoff,30.6,0.0,4.6,,0,5294.1,same command: 9773 s from an empty build/; top failed only record (runs/signoff.csv held release 1.0's top); 33008 cells; 2697 HB4xp67 hold buffers; mean arrival 309.2 ps SS; port skew 23.4 ps; 116.53 mW; IR 2.062% VDD and 1.587% VSS at 1.25 times; SLVT 82 of 33016 cells; flat timing setup +29.7 SS hold +3.5 FF; target table 1 of 23 failed (tiles' registers 42.0 ps after the spine's against 30)
release-1.1-views-vs-flat,ltssm_top,signoff,,,3.5,,,,the 11 boundary endpoints among flat timing's 20 worst hold paths at FF timed again through the tile views at FF on the same netlist and extraction: the views read 12.4 to 14.7 ps easier into the tiles (9 to 10 ps on release 1.0's first top)
release-1.1-record-release,both,signoff,30.6,0.0,4.6,,0,5294.1,on the release-1.1 build: tile --record and --release SIGNOFF PASS; top --record SIGNOFF PASS (23 figures written to runs/signoff.csv) and --release SIGNOFF PASS (30 passed)
ci-clean-clone-e7e1d28,both,ci,,,,,,,clean clone of e7e1d28 with an empty HOME: .ci/run 13 of 13 in 1584 s (niced) beside the top's record and release runs on 14 jobs
ci-clean-clone-f1652c3,both,ci,,,,,,,clean clone of f1652c3 with an empty HOME on an otherwise idle machine: .ci/run 13 of 13 in 716 s
release-1.2-tile,ltssm_tile,signoff,30.1,0.0,8.7,0,0,5352.3,build of 60ecacc: 35039 synthesized cells; route 0 violations in 2801 s; SIGNOFF FAIL on record only (release 1.1's row); --record and --release SIGNOFF PASS; views' mean clock arrival 172.6 ps at SS
release-1.2-top-repair,ltssm_top,repair,66.6,0.0,4.5,,0,,build of 60ecacc: route setup +60.9 hold -9.4 ps; two whole-die repair rounds (FF hold -12.3 to -2.9 to +4.5 ps; 468 and 84 hold buffers)
release-1.2-top-eco,ltssm_top,eco,-2.1,,-9.6,,0,,build of 60ecacc: 165 port registers moved (63 to one leaf); after round 1 FF hold -55.7 ps and spread 56.5 ps; after round 2 SS setup -2.1 ps FF hold -9.6 ps spread 54.0 ps; not signed off
ci-clean-clone-7e01ec2,both,ci,,,,,,,clean clone of 7e01ec2 with an empty HOME on 3 jobs niced beside the build: 13 passed and floorplan failed (tile utilization 66.3%) before CI counted pending items
ci-clean-clone-6e22050,both,ci,,,,,,,clean clone of 6e22050 with an empty HOME on 3 jobs niced beside the build: 13 passed and 1 open (floorplan utilization listed in signoff/pending) in about 1870 s
release-1.2-top-signoff,ltssm_top,signoff,-1.6,,-9.9,,,,build of 60ecacc: sign-off FAIL on slack (setup -1.6 ps SS; hold -9.9 ps FF) and clocks (slew 191 ps TT; port skew 54.0 ps FF); 23 other checks passed; drc 57 of 192 windows written and record not reached when the command was stopped at 21:19 UTC
ci-clean-clone-edf079b,both,ci,,,,,,,clean clone of edf079b with an empty HOME on an otherwise idle machine: .ci/run 13 passed and 1 open (floorplan utilization listed in signoff/pending) in 1309 s
release-1.2-top-eco-taps-v1,ltssm_top,eco,56.0,,1.6,,0,,ECO stage of fb3d9c8 on the repaired top of the 60ecacc build: output queue's tap stage taken out (trials read 24.1 ps; routed 30.4 ps); round 2 repairs; port registers at most 30.3 ps from the mean at SS; its sign-off run (3 jobs) read no miss in slack or clocks and was stopped during drc
release-1.2-top-eco-taps-v2,ltssm_top,eco,49.9,,-0.7,,0,,ECO stage of 8494fc3 on the same repaired top: round 1 took out the output queue's stage and added one at tile 5's early tap (28.8 ps routed); round 2 added stages at tiles 3 and 4 (21.6 ps routed); FF hold -0.7 ps at a lane input register's scan input; sign-off failed slack on that path (-0.705 ps) and was stopped
release-1.2-top-eco-taps-v3,ltssm_top,eco,52.0,,5.0,,0,,third ECO round (e178644 runs up to three) on v2's round 2: 11 cells changed; SS setup +52.0 TT hold +11.5 FF hold +5.0 ps; port registers at most 21.9 ps from the mean; mean arrival 340.9 ps at SS; the record build of the top
ci-clean-clone-e178644,both,ci,,,,,,,clean clone of e178644 with an empty HOME on 3 jobs niced beside the top's third ECO round and sign-off: 13 passed and 1 open (floorplan utilization) in 1849 s; the changed-logic check ran beside the top's function checks
release-1.2-top-record,ltssm_top,signoff,51.7,,4.9,,0,5355.6,record build of the top (tile of 60ecacc; ECO stage of e178644; three rounds): ltssm_tile SIGNOFF PASS (record compared); ltssm_top --record SIGNOFF PASS (29 passed; 23 figures written); port skew 24.5 ps; mean arrival 340.9 ps SS; 123.07 mW; flat +24.5/+3.5 ps; views-optimism 17.5 ps against 15 (fail)
ci-clean-clone-e979c9c,both,ci,,,,,,,clean clone of e979c9c with an empty HOME on an otherwise idle machine with the default jobs: 13 passed and 1 open (floorplan utilization) in 1261 s
release-1.2-closing,both,signoff,51.7,,4.9,,0,5355.6,closing run: make signoff SIGNOFF_JOBS=12 from an empty build/ in a clone of 9b9bc55 beside the lock in 20697 s (5.75 h against 5); ltssm_tile SIGNOFF PASS (28 passed; record 23 of 23) and ltssm_top SIGNOFF PASS (30 passed; record 25 of 25) with the record build's figures; own checks pass but check-floorplan-tile (utilization 66.3%); views-optimism (17.5 ps against 15) and check-targets (5 of 49 failed); all listed in signoff/pending
release-1.2-release-tile,ltssm_tile,signoff,30.1,,8.7,,0,5352.3,on the closing run's build: signoff run --release -j 3: SIGNOFF PASS ltssm_tile (28 passed; record 23 of 23)
release-1.2-release-top,ltssm_top,signoff,51.7,,4.9,,0,5355.6,on the closing run's build: signoff run --release -j 3: SIGNOFF PASS ltssm_top (30 passed; record 25 of 25) in about 2 h 19 min
ci-clean-clone-999ccb4,both,ci,,,,,,,clean clone of 999ccb4 with an empty HOME on an otherwise idle machine with the default jobs: 13 passed and 1 open (floorplan utilization) in 839 s
tile-stamp-pipeline,ltssm_tile,place,96.5,0.0,19.1,,,4678.3,61.7% placed from 66.3%; synthesis 4224.2 um2 and 6365 flops from 4528.1 and 6997; place with 2 threads
tile-area-1.3,ltssm_tile,synth,,,,,,4358.2,RTL 673de07: other-way check and information group in the classifier and LFSR held as key bits; lane 0 tracker 1772 -> 1269 cells and classifier 937 -> 1048; tile 35039 -> 33555 cells
tile-area-1.3,ltssm_tile,place,114.3,0.0,19.1,,,4852.7,RTL 673de07 in the frozen outline: 33239 cells; 64.0% utilization (66.3% in release 1.2); SLVT 0.0%; ideal clocks
tile-area-1.3,ltssm_tile,synth,,,,,,4323.1,RTL 5584fbe: key and decode without masks by word index; lane 0 tracker 1210 cells and classifier 1048; tile 32991 cells
tile-area-1.3,ltssm_tile,place,138.2,0.0,19.1,,,4815.1,RTL 5584fbe in the frozen outline: 32659 cells; 63.5% utilization (66.3% in release 1.2); SLVT 0.0%; ideal clocks
tile-clock-structure,ltssm_tile,cts,12.7,0.0,6.2,,,5370.4,tree stage on release 1.2's placement: gates and one root per lane of ungated registers on one upper tree; mean arrival at SS 157.9 ps at the tree without the port driver (176.6 ps for release 1.2); 1260 hold buffers
tile-lockstep,ltssm_tile,rtl,,,,,,,make check-tile-lockstep on release 1.2 RTL with 3 threads: PASS on 12 of 12 bench runs (759272 tile cycles with 11 outputs equal to release 1.2 tile) in 308 s (build 298 s); LOCKSTEP_MUTATION=1 (record stamp bit 0 inverted) fails 11 of 12 runs
tile-area-1.3,ltssm_tile,synth,,,,,,4317.9,RTL 54ae904: information group from the delivered word; lane 0 tracker 1210 cells and classifier 1027; tile 32907 cells
tile-area-1.3,ltssm_tile,place,124.6,0.0,19.1,,,4810.6,RTL 54ae904 in the frozen outline: 32599 cells; 63.4% utilization (66.3% in release 1.2); SLVT 0.0%; ideal clocks
top-closing-loop,ltssm_top,cts,54.8,0.0,4.5,,,5216.1,tree stage trims single taps: farthest port register 15.8 ps from the mean on the estimate against 37.9; route stage with 10 ps more hold margin at the lane inputs not finished when recorded
release-1.3-unit-table,ltssm_tile,place,,,,,,4513.5,RTL 36c7ca7 (equal to the frozen 90bf323): make unit-table and make check-floorplan-tile: 31366 cells and 4064.2 um2 synthesized with 6269 flops; 59.5% placed in the frozen outline (66.3% in release 1.2); every floorplan item passes
release-1.3-function,ltssm_tile,rtl,,,,,,,RTL 36c7ca7: make check-tile-lockstep PASS (12 of 12 bench runs with every tile equal to release 1.2's in every cycle); make check-changed-logic PASS (19 of 19); bench 16 of 16
ci-clean-clone-dfa6cd3,both,ci,,,,,,,clean clone with an empty HOME and CI_JOBS=6 niced beside the tile's route on 9 threads: 15 passed (tile lockstep and changed-logic checks among them) and 0 open in 1051 s
release-1.3-tile,ltssm_tile,final,33.2,0.0,7.2,0,0,4909.4,RTL and flow of 90bf323 in a folder of its own: route 5067 s on 9 threads beside other runs; views mean 158.6 ps at SS (172.6 in release 1.2); census 1715 hold buffers; 64.7% routed
release-1.3-tile-signoff,ltssm_tile,signoff,33.2,,7.2,,0,4909.4,signoff run -j 10 on that build: SIGNOFF FAIL (26 passed; clocks: slew 113.42 ps at one register; record against release 1.2's row); power 13.164 mW (clock 5.11 mW) above release 1.2's 12.891
release-1.3-tile-tree-fix,ltssm_tile,cts,46.0,0.0,8.4,,,4884.0,tree stage of the following commit on that build's placement: 3 registers moved from nets of tree buffers to leaf nets; tree otherwise unchanged; not routed
ci-clean-clone-6631e60,both,ci,,,,,,,clean clone with an empty HOME and the default jobs on an otherwise idle machine: 15 passed and 0 open in 1181 s
ci-clean-clone-7b553b0,both,ci,,,,,,,clean clone of 7b553b0 with an empty HOME and the default jobs on an otherwise idle machine: 15 passed and 0 open in 1069 s
tile-trial-bc148d0,ltssm_tile,signoff,61.9,0.0,4.2,0,0,4914.8,tile of bc148d0 (area RTL of 90bf323 with the merge-queue repair) built 63 min on 12 route threads beside bench runs; signoff run -j 6: SIGNOFF FAIL 27 passed and record (release 1.2's row); clocks pass after the tree stage's register move (slew 27.6 ps); 64.8% routed; power 13.025 mW (clock 5.02 mW); SS mean arrival 172.5 ps with the port driver; IR 0.406%
repairs-bench-9a7921a,both,bench,,,,,,,false_lock fold_count retrain width_line_reset fail on the RTL of 9a7921a and pass on the repaired RTL; all 12 bench groups pass on the repaired RTL; relock figure over relock and false_lock 273.0 ns
tile-repaired-f7b91de,ltssm_tile,signoff,54.8,0.0,8.8,0,0,4995.8,"tile of the RTL frozen on the repairs: 32184 synthesized cells; route 3514 s on 12 threads; signoff run -j 4: SIGNOFF FAIL 27 passed and record (release 1.2's row); 65.8% routed; power 13.096 mW (clock 5.05 mW); views mean 157.7 ps SS; 1615 + 220 hold buffers; IR 0.402%; coverage 99.58/99.29; mutants 28 of 30 (survivors 21 and 27); with the modified run's new step 29 of 30 (signoff run --only lock,design,bench,mutants)"
ci-clean-clone-caf9905,both,ci,,,,,,,clean clone with an empty HOME and the default jobs beside the top's route stage and the tile's sign-off run: 15 passed and 0 open in 1615 s
top-repaired-f7b91de,ltssm_top,eco,20.6,0.0,0.9,,,,"top of the repaired RTL on the tile's views: route 3046 s on 12 threads with 1511 hold buffers at the route stage; extracted before repair: setup +15.7 ps SS, hold +1.0 ps FF; the repair stage found no setup or hold miss and its one round (2669 s) added 38 hold buffers for margin: setup +20.6 SS, hold +0.9 FF; ECO round 1 read FF hold -3.1 ps with the tiles' 20 ps allowance and port registers within 25.7 ps, added 75 hold buffers; its reroute, GDS and sign-off not reached"
ci-clean-clone-4320833,both,ci,,,,,,,clean clone with an empty HOME and the default jobs beside the top's repair stage and a tile mutant run: 15 passed and 0 open in 1589 s
record-1.3-tile,ltssm_tile,signoff,54.8,0.0,8.8,0,0,4995.8,record build: signoff run -j 3 --record on the tile of f7b91de (the build above) beside the top's ECO stage: SIGNOFF PASS 27 passed; 21 figures written to runs/signoff.csv; mutants 29 of 30 (survivor 27); 1697 s
release-1.3-tile,ltssm_tile,signoff,54.8,0.0,8.8,0,0,4995.8,signoff run --release -j 3 --out build/signoff/release-tile on the tile of f7b91de (record build) beside the top's ECO stage: SIGNOFF PASS 28 passed; record 23 of 23; 1339 s; mutant survivor 27 only
record-1.3-top-halo1,ltssm_top,signoff,11.5,0.0,4.5,0,0,5388.8,top of f7b91de with the grid halo of 1.0 um: ECO rounds 2384/2100/1972 s (75+1/4/8 cells); signoff run -j 11 --record: SIGNOFF FAIL 28 passed; ir VDD 1.9469% against 1.8 at a clock buffer in the spine's lowest row over tile 3 (66 of 160 VDD M5 straps over the tiles stopped one rail up); figures not committed; mean arrival 305.1 ps SS; port skew 26.0 ps; power 124.63 mW
checks-1.3-top-halo1,ltssm_top,final,12.2,0.0,4.5,,,,on that build: make flat-timing PASS (func SS +12.2/FF hold +4.5 ps; tiles' registers 39.8 ps after the spine's at SS); configuration crossing fabric_clk to line_clk worst slack 814.6 ps at SS; make views-optimism PASS (into the tiles up to 13.6 ps against 20); scan-shift PASS; clock census both levels PASS; check-targets FAIL 3 of 51 (tile offset 39.8 ps; tile and top power above release 1.2's) and make signoff not run; check-tile-lockstep and check-changed-logic PASS
ci-clean-clone-2cb996e,both,ci,,,,,,,clean clone with an empty HOME and the default jobs niced beside the second top's route stage and the first top's checks: 15 passed and 0 open in 2532 s
ir-1.3-top-halo09,ltssm_top,signoff,16.6,0.0,4.0,,,,second top of f7b91de at 7dc5087 with the grid halo of 0.9 um: route 3581 s; repair 3218 s in one round; ECO 3480 s in one round (64 hold buffers); signoff run --only ir (no sign-off): PASS VDD 0.637% and VSS 0.559% against 1.8; not signed off since the trackers were repaired again
ci-clean-clone-f981f82,both,ci,,,,,,,"clean clone with an empty HOME and the default jobs niced beside the third top's repair and ECO stages: 14 passed and 1 failed in 4114 s; changed-logic FAIL on one surviving mutant (shared_at_exit_only) of the new tracker rows, killed after shared_l0s gained a fourth part (make check-changed-logic on d24dd36: 26 of 26)"
ci-clean-clone-87f017d,both,ci,,,,,,,clean clone with an empty HOME and the default jobs niced beside the tile's route stage: 15 passed and 0 open in 2958 s
record-1.3-tile-rebuilt,ltssm_tile,signoff,54.8,0.0,8.8,,0,4995.8,"tile rebuilt from an empty build at 87f017d (route 3532 s on 12 threads): same cell area and wire length as the recorded tile of f7b91de; signoff run --record -j 3: SIGNOFF PASS 27 passed in 2447 s; mutants 29 of 30 (survivor 27); power 13.227 mW and bench_cycles 3966 against 13.097 mW and 3971, since the bench's new top runs change the activity window"
build-1.3-top-87f017d,ltssm_top,final,35.9,0.0,4.8,,,,third top: RTL of 92308da built from an empty build at 87f017d; tree 128 s (tap7 kept; 1193 hold buffers); route 3486 s (306 hold buffers); repair 2991 s in one round (37); ECO 2728 s in one round (114 hold buffers; 7 clock nets; port registers 27.0 ps; ended by the 28 ps acceptance); finish 84 s; 34526 cells
record-1.3-top,ltssm_top,signoff,36.2,0.0,4.8,,0,5459.5,signoff run --record -j 12 on the build of 87f017d: SIGNOFF PASS 29 passed in 1859 s; port skew 27.0 ps; mean arrival 309.0 ps at SS; IR VDD 1.107% VSS 1.000%; power 125.57 mW; coverage 99.35%/98.92%; mutants 30 of 30 and 16 of 20 in control (survivors 93 96 102 107)
checks-1.3-top-87f017d,ltssm_top,final,34.7,0.0,4.5,,,,on that build: check-floorplan-tile/top and check-bumps PASS; check-views tile 26/26 and top 25/25; check-pin-tables PASS; flat-timing PASS (tiles' registers 39.8 ps after the spine's at SS); fabric_clk to line_clk worst slack 836.5 ps at SS; views-optimism PASS (into the tiles up to 14.7 ps against 20); scan-shift PASS; clock census both levels PASS (hold buffers tile 1835 top 3306); check-timestamp PASS
release-1.3-tile-rebuilt,ltssm_tile,signoff,54.8,0.0,8.8,,0,4995.8,signoff run --release -j 3 on the tile of the build of 87f017d: SIGNOFF PASS 28 passed; record 23 of 23; 2478 s
release-1.3-top,ltssm_top,signoff,36.2,0.0,4.8,,0,5459.5,signoff run --release -j 12 on the top of the build of 87f017d: SIGNOFF PASS 30 passed; record 25 of 25; 1648 s; make check-changed-logic PASS 26 of 26 and 3 of 3; make check-targets FAIL 3 of 51 (tile offset 39.8 ps; tile and top power above release 1.2's) and 1 not run (make signoff)
ci-clean-clone-6d7105c,both,ci,,,,,,,clean clone with an empty HOME and the default jobs niced beside the top's --release sign-off run and the changed-logic check: 15 passed and 0 open in 3166 s
targets-1.3-87f017d,both,final,,,,,,,make check-targets on the build of 87f017d: FAIL 3 of 51 (tiles' registers 39.8 ps after the spine's; tile power 13.227 mW with 5.09 mW in its clock; top 125.573 mW) and 1 not run (make signoff); relock 273 ns; record rate 1.000 and 0 lost; tile 60.5% placed and 65.83% routed; SLVT 0.0% at both levels; IR VDD 1.888% VSS 1.725% at 1.25 times; port skew tile 19.7 ps top 27.0 ps; mean arrival tile 157.74 ps (views) top 309.0 ps; coverage tile 99.58/99.29% top 99.35/98.92%
ci-clean-clone-1c92640,both,ci,,,,,,,clean clone with an empty HOME and the default jobs on an otherwise idle machine: 15 passed and 0 open in 1805 s (top-function 781 s); over the 20 minutes aimed at
repairs-1.4-bench,ltssm_top,rtl,,,,,,,"RTL frozen at 95d9a03: bench runs rate_outside_link and width_snapshot fail on the tracker of bef1276 (53 errors; 12 inconsistent reads of 304) and pass on the repaired one; signoff --only design,bench: design 14 of 14 and bench 16 of 16; make check-changed-logic PASS 27 of 27 and 3 of 3 (rate_from_every_lane killed by rate_outside_link)"
record-1.4-tile,ltssm_tile,signoff,54.8,0.0,8.8,,0,4995.8,tile of the build of 87f017d (RTL and layout unchanged) with the bench of 2fd25db: signoff run --record -j 3: SIGNOFF PASS 27 passed in 2411 s; runs/signoff.csv unchanged; mutants 29 of 30 (survivor 27); coverage 99.58%/99.29%
release-1.4-tile,ltssm_tile,signoff,54.8,0.0,8.8,,0,4995.8,signoff run --release -j 3 on the same tile: SIGNOFF PASS 28 passed; record 23 of 23; 1890 s; power 13.227 mW (clock 5.09 mW)
top-1.4-build,ltssm_top,final,18.1,0.0,3.9,0,0,5485.7,RTL frozen at 95d9a03: make finish-top views-top on the tile of the build of 87f017d; synth 28112 cells (27918 at bef1276 with the same flow); route 2817 s; repair 4760 s in two rounds (31 and 45 hold buffers); ECO 2511 s in one round (93 hold buffers; port registers 23.3 ps from the mean); 34854 cells after finish; 2 h 57 min in all
record-1.4-top,ltssm_top,signoff,19.9,0.0,3.9,,0,5485.7,signoff run --record -j 12 on that build: SIGNOFF PASS 29 passed in 1460 s; port skew 23.3 ps; mean arrival 302.7 ps at SS; IR VDD 1.110% VSS 1.000%; power 125.557 mW (clock 6.46 mW); coverage 99.36%/98.92%; mutants 30 of 30 and 16 of 20 in control (survivors 93 96 102 107)
targets-1.4-95d9a03,both,final,,,,,,,"make check-targets on that build (runs/release-1.4.rst, Project checks, its PASS and FAIL lines as printed): FAIL 4 of 51 (top 28104 synthesized cells against 28000; tiles' registers 41.0 ps after the spine's; tile power 13.227 mW; top 125.557 mW) and 1 not run (make signoff); flat timing PASS +19.2/+3.9 ps; views optimism 14.5 ps against 20; census tile 1835 top 3300 hold buffers; crossing 803.0 ps to spare"
release-1.4-top,ltssm_top,signoff,19.9,0.0,3.9,,0,5485.7,signoff run --release -j 12 --out build/signoff/release-top on the same build: SIGNOFF PASS 30 passed; record 25 of 25; 1385 s; the same four control survivors
ci-clean-clone-1e15578,both,ci,,,,,,,clean clone with an empty HOME and the default jobs on an otherwise idle machine: 15 passed and 0 open in 1575 s; over the 20 minutes aimed at
review-z4-1.4,ltssm_top,rtl,,,,,,,ALIGN_OFFSETS set to 16 in lane_pipeline and block_aligner of a copy of the RTL of 0412296 (Verilator at -O0): 11 of 12 bench groups fail (workload passes); first errors are records stamped 1 to 16 cycles late or with another payload; review row Z4 stays open
