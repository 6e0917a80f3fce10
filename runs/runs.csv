run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
001,2026-12-25,ifm_lane,synth,-32,,,,,5408.3,36549,a9c30ed-dirty,MEDIAN_TAPS=15 (RTL default); timing is the synthesis estimate
001,2026-12-25,ifm_lane,synth,-32,,,,,5348.5,36015,a9c30ed-dirty,MEDIAN_TAPS=11; chosen: nearest 25000 cells of 11 to 21
001,2026-12-25,ifm_lane,synth,-35,,,,,5538.8,37656,a9c30ed-dirty,MEDIAN_TAPS=21
002,2026-12-25,ifm_lane,place,-78.9,-100954.3,-40.8,,,6420.6,40101,a9c30ed-dirty,scan_en timed in one cycle to 7800 SE pins
002,2026-12-25,ifm_lane,place,0.0,0.0,-35.0,,,6319.1,38910,a9c30ed-dirty,scan_en setup over ten cycles; worst setup slack +39.6
003,2026-12-25,ifm_lane,place,0.0,0.0,-35.6,,,6335.0,38945,a9c30ed-dirty,bank check derate 1.10 both ways and clock driver; worst setup slack +30.0
003,2026-12-25,ifm_lane,dplace,0.0,0.0,5.0,0,,6426.1,39967,a9c30ed-dirty,repair at SS only with ideal clocks; worst setup slack +49.8; FF hold -13.3
004,2026-12-25,ifm_lane,dplace,0.0,0.0,5.3,0,,6464.2,40326,a9c30ed-dirty,hold repaired at SS and FF; worst setup slack +56.4; overflow after global route
101,2026-12-25,ifm_top,floorplan,,,,,,,13728,1c06631-dirty,die 392 x 334 um from 188 x 112.05 um partitions; notch 78.4 x 83.5 um; channels 11.98 um; supply nets connected
102,2026-12-25,ifm_top,dplace,-911.4,-906416.1,7.8,,,7932.1,56257,1c06631-dirty,stand-in abstract 188 x 85 um; three unit regions (dealer and collector held east of x 234 um)
102,2026-12-25,ifm_top,dplace,-266.4,-50581.7,5.2,,,3692.6,23598,1c06631-dirty,stand-in abstract; regions for the spine units only
102,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,,,3148.9,20353,1c06631-dirty,stand-in abstract; no unit regions; worst setup slack +69.6; chosen
103,2026-12-25,ifm_top,place,0.0,0.0,-12.4,,,3017.8,20026,1c06631-dirty,partition abstract of the placed lane; worst setup slack +33.5
103,2026-12-25,ifm_top,dplace,0.0,0.0,5.2,0,,3031.6,19667,1c06631-dirty,repair at SS with ideal clocks; worst setup slack +92.1; early sign-off of constraints and taps passes once scan and shift port budgets are listed
104,2026-12-25,ifm_top,place,0.0,0.0,-13.4,,,3140.1,21188,1c06631-dirty,partition abstract 210 x 100.44 um; die 436 x 303 um; notch 87.2 x 75.75 um; worst setup slack +21.1
104,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,0,,3091.5,20614,1c06631-dirty,repair at SS with ideal clocks; worst setup slack +92.8
005,2026-12-25,ifm_lane,dplace,0.0,0.0,5.4,0,,6432.2,40283,9b49399-dirty,outline 210 x 100.44 um for a die of about 1.5 to 1; sign-off func mode holds scan_en at 0; worst setup slack +47.8
105,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,0,,2914.2,19529,1c06631-dirty,hold repaired at SS and FF (FF hold before -5.6 ps at tile_ and reg_ inputs); worst setup slack +79.0; FF hold +5.0
006,2026-12-25,ifm_lane,cts,0.0,0.0,0.5,,,6629.5,42304,fda97f1-dirty,MEDIAN_TAPS=15; BUFx24 root and BUFx16f to BUFx8 LVT tree; banks on own BUFx12 off the ungated leaves; SS insertion mean 238.7 ps spread 68.1 ps; hold buffers 3.0% of area
007,2026-12-25,ifm_lane,route,0.0,0.0,3.9,0,0,6636.7,42766,7f25913-dirty,MEDIAN_TAPS=11; extracted for timing; SDC read after extraction; 8 port buffers; worst setup slack +0.8
007,2026-12-25,ifm_lane,final,0.0,0.0,3.9,0,0,6644.5,42866,7f25913-dirty,after routed repair; SS insertion mean 240.4 ps spread 75.5 ps; clock slew 51.5 ps flops 65.0 ps banks at SS; hold buffers 4.4% of area; no SLVT
106,2026-12-25,ifm_top,dplace,-3557.0,-3557.0,5.0,,,3246.3,18696,fda97f1-dirty,scan flops and chains 16 and 17; flow SDC with scan_en free timed scan_en to reg_ack against the reg_clk crossing bound
106,2026-12-25,ifm_top,dplace,0.0,0.0,5.0,0,,3278.8,18894,fda97f1-dirty,scan_en to reg_clk out of the flow SDC; chain 16 4981 flops (clk); chain 17 75 flops (reg_clk); worst setup slack +70.8
107,2026-12-25,ifm_top,cts,0.0,0.0,5.2,,,3364.8,20525,7f25913-dirty,H-tree of 12 BUFx16f; tap spread 1.4/1.3 ps SS/FF; top tree without delay chain 295 ps mean against 401 target; skew 134 ps; chosen: 4 BUFx4 chain; skew 50.2/46.8 ps; insertion 437/283 ps; worst setup slack +28.3
108,2026-12-25,ifm_top,groute,0.0,0.0,5.1,0,,3523.5,21410,7f25913-dirty,global-route wires; worst setup slack +80.6 SS; hold +27.4 SS +5.1 FF
108,2026-12-25,ifm_top,route,0.0,0.0,2.5,0,0,3523.5,21410,7f25913-dirty,extracted; worst setup slack +88.5 SS; FF hold +2.5 below the 5 ps margin
108,2026-12-25,ifm_top,final,0.0,0.0,5.0,0,0,3532.7,21521,7f25913-dirty,after routed repair of 111 hold buffers; tap spread 9.9/6.7 ps; insertion 452/297 ps; skew 58.3/60.8 ps SS/FF; GDS with the routed partition
109,2026-12-25,ifm_top,final,0.0,0.0,6.2,0,0,3615.2,22539,7b048d1-dirty,port buffers (rep_ready again after repair); M5 and M6 grid at 5.4 um; flow slew limit 280 ps; absolute LEF paths in the GDS merge; FF setup +269.4 hold +6.2; tap spread 11.2/7.1 ps; insertion 453/297 ps; skew 59.7/55.9 ps SS/FF
008,2026-12-25,ifm_lane,signoff,-0.1,-0.1,6.1,0,0,6644.5,42866,7f25913-dirty,full sign-off: only setup/func/SS failed (tin_data[149] 0.15 ps short); clock latency 240 ps skew 25.3 ps slew 35.4 ps at TT
008,2026-12-25,ifm_lane,signoff,0.0,0.0,6.1,0,0,6644.5,42866,7f25913-dirty,LVT swaps on paths under 10 ps in the repair stage (34 cells); timing layout and decks pass; setup SS +6.4 ps; pending row removed
009,2026-12-25,ifm_lane,signoff,0.0,0.0,6.1,0,0,6644.5,42866,fe25480,whole sign-off run: SIGNOFF PASS; setup +6.4 ps SS; hold +6.1 ps FF; IR drop within 1.0%; DRC and LVS pass
110,2026-12-25,ifm_top,final,0.0,0.0,6.1,0,0,,22322,c0158bf-dirty,M8 over partitions and M8/M9 of the core grid at 5.4 um; VSS drop 3.69% to 1.64% at M9 10.8 um; setup +80.2 ps SS; hold +6.1 ps FF
112,2026-12-25,ifm_top,signoff,0.0,0.0,6.3,0,892,3610.8,22322,b1c863b,whole sign-off run: FAIL on drc (M6.W.2 753 and V7.M7.EN.1 139 at the partition supply via stacks); ir open at 1.59% VSS; 27 checks pass incl. levels; crossings; slack; clocks; lvs
113,2026-12-25,ifm_top,final,0.0,0.0,6.7,0,50544,3598.3,22135,27570d2-dirty,four M6 pads of 366 nm 40 nm apart per partition via stack; router check 50544 (M6 end-of-line keep-out and 72 nm spacing); setup +57.2 ps SS
113,2026-12-25,ifm_top,final,0.0,0.0,6.0,0,0,4332.5,31279,27570d2-dirty,three M6 pads of 522 nm 72 nm apart (1.71 um); M6 tracks over the partitions closed in places; 7068 buffers at global route; setup +3.7 ps SS
113,2026-12-25,ifm_top,final,0.0,0.0,7.0,0,0,,21787,27570d2-dirty,chosen: three M6 pads of 444 nm with two cut columns (36 cuts a level) and 120 nm M7 landing; grid offset 2.96 um; setup +39.9 ps SS
114,2026-12-25,ifm_top,final,0.0,0.0,9.0,0,0,3682.5,21994,8e40dd3,20 scan chains; upper chains' scan ports at the north edge; ECO hold margin 7 ps; setup +81.5 ps SS; flat setup +12.7 ps hold +9.1 ps; tap spread 10.5/7.0 ps
010,2026-12-25,ifm_lane,signoff,0.0,0.0,6.1,0,0,6644.5,42866,8e40dd3,whole sign-off run under the new locked limits: SIGNOFF PASS (30 checks); setup +6.4 ps SS; hold +6.1 ps FF; IR 0.31% VDD 0.30% VSS against 0.7%; faults 5 of 5; hand-off views rebuilt equal
115,2026-12-26,ifm_top,signoff,0.0,0.0,9.1,0,0,3682.5,21994,ae063a1,whole sign-off run: SIGNOFF PASS (31 checks); setup +85.2 ps SS; hold +9.1 ps FF; IR 1.22% VDD 1.17% VSS against 1.8%; drc 0 beyond stock classes; faults 9 of 9; levels pass on run 010
116,2026-12-26,ifm_top,signoff,0.0,0.0,8.6,0,0,3598.9,22153,d598943,notch free of M8 and M9; whole sign-off run: SIGNOFF PASS (31 checks); setup +49.5 ps SS; hold +8.6 ps FF; IR 1.22% VDD 1.17% VSS against 1.8%; faults 9 of 9; flat setup +12.7 ps hold +8.8 ps
117,2026-12-26,ifm_lane,signoff,0.0,0.0,6.1,0,0,6644.5,42866,5b9b6f0,release: make signoff SIGNOFF_FLAGS=--release from a fresh clone; SIGNOFF PASS (31 checks incl. record); same layout as run 010
117,2026-12-26,ifm_top,signoff,0.0,0.0,8.6,0,0,3598.9,22153,5b9b6f0,release: same make signoff; SIGNOFF PASS (32 checks incl. record); own checks pass; 58 min on 8 threads; same layout and GDS bytes as run 116
118,2026-12-26,ifm_top,drc,,,,,0,3598.9,22153,2905ec5,second draw of DRC windows (--seed 2): 273 more windows of the final top judged; 0 markers beyond the stock classes
011,2026-12-26,ifm_lane,synth,,,,,,4528.0,31976,7b3d854,release 1.1 RTL: prefix-chain anchors; compact run analysis; product in one stage; head only; units alone 31903 (37802 in 1.0); outline 210 x 92.61 um from the netlist's cell area
011,2026-12-26,ifm_lane,final,0.0,0.0,6.7,0,0,5399.5,36804,7b3d854,flow figures; hold repair only at ends that miss; scan enable tree kept out of setup repair; output port buffers drive the port alone; 6010 cells added by layout (7133 in 1.0)
011,2026-12-26,ifm_lane,signoff,0.0,0.0,7.5,0,0,5399.5,36804,22701ef,whole sign-off run --record: SIGNOFF PASS (30 checks); setup +19.6 ps SS; hold +7.5 ps FF; IR 0.29% VDD 0.36% VSS against 0.7%; power 58.1 mW TT; faults 5 of 5
119,2026-12-26,ifm_top,final,0.0,0.0,9.1,0,0,3527.7,20365,7b3d854,flow figures; die 436 x 282 um from the partition outline; hold repair only at ends that miss (9 ps at the ECO); scan outputs timed with the partition's whole share; 6686 cells added by layout (8430 in 1.0)
119,2026-12-26,ifm_top,signoff,0.0,0.0,5.4,0,0,3527.7,20365,22701ef,whole sign-off run --record after run 011: SIGNOFF PASS (31 checks); setup +87.2 ps SS; hold +5.4 ps FF; IR 1.18% VDD 1.13% VSS against 1.8%; block power 259.1 mW TT; drc 0 beyond stock classes; faults 12 of 12; a first run started with run 011 failed only its levels check
120,2026-12-26,ifm_lane,signoff,0.0,0.0,7.5,0,0,5399.5,36804,a29ab15,release: make signoff SIGNOFF_FLAGS=--release from a fresh clone; SIGNOFF PASS (31 checks incl. record); same layout as run 011
120,2026-12-26,ifm_top,signoff,0.0,0.0,5.4,0,0,3527.7,20365,a29ab15,release: same make signoff; SIGNOFF PASS (32 checks incl. record); own checks pass; 55 min on 8 threads; same layouts and GDS bytes as runs 011 and 119
121,2026-12-26,ifm_lane+ifm_top,bench,,,,,,,,7d0aa3b,bench answers to the mutant survivors of run 011 (tests in test=detect; proofs of the saturation guards and the chain fields); mutants lane 29/30 20/20 and top 30/30 20/20 (default draw); seed 2: lane 28/30 19/20 and top 28/30 17/20, survivors answered by proofs but three; coverage 99.3% lines 99.0% branches (top configuration); 12 runs about 18 s
122,2026-12-26,ifm_top_eco,eco,0.0,0.0,9.1,0,0,3574.0,20678,e98dc21,flow figures of the ECO stage on the routed 1.1 top: 452 cells added (56 flops), 139 removed, 0 moved or resized, 1067 nets rerouted; top chain 1 grows to 1716 flops
122,2026-12-26,ifm_top_eco,signoff,0.0,0.0,5.4,0,0,3574.0,20678,e98dc21,sign-off of ifm_top_eco --record: 30 checks passed; setup +74.6 ps SS; hold +5.4 ps FF; IR 1.18%; 259.2 mW; faults failed on a git listing of the sources in flow/eco.mk and passed alone after the fix (3775752)
123,2026-12-26,ifm_lane,signoff,0.0,0.0,7.5,0,0,5399.5,36804,0166f1f,release 1.2: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a fresh clone; SIGNOFF PASS (30 checks incl. record); same layout as run 011
123,2026-12-26,ifm_top,signoff,0.0,0.0,5.4,0,0,3527.7,20365,0166f1f,release 1.2: frozen top of the same make signoff; SIGNOFF PASS (31 checks incl. record and the release 1.1 record); DEF and GDS equal release 1.1
123,2026-12-26,ifm_top_eco,signoff,0.0,0.0,5.4,0,0,3574.0,20678,0166f1f,release 1.2: ECO'd top of the same make signoff; SIGNOFF PASS (32 checks incl. record, frozen and goals); own checks pass on the ECO'd top; proofs 22 tasks; 65 min on 8 threads; first attempt at 3775752 stopped at the frozen top's rebuilt check
201,2026-12-26,ifm_lane,final,-23.3,-2193.7,9.4,0,0,6005.3,42058,09588be,first run at 800 ps before any fix; only the repair product stage misses (21 LVT cells); outline 210 x 96.12 um at 54%
201,2026-12-26,ifm_top,final,-11.8,-25.1,9.0,0,77,3700.7,22003,09588be,first run at 800 ps before any fix; scan outputs fail the budget in all four instances; tile lanes meet flat (+69.8 ps at u_lane0); 77 router violations over u_lane2
202,2026-12-26,ifm_lane,final,0.0,0.0,10.0,0,0,5840.0,39598,d7571e2,repair product over two stages: the partition meets 800 ps (+9.0 ps); outline 210 x 95.85 um
202,2026-12-26,ifm_top,final,0.0,0.0,9.1,0,217,3573.8,20955,d7571e2,217 router violations in rows along the partitions' south edges; extraction refused the layout
206,2026-12-26,ifm_top,final,0.0,0.0,9.1,0,0,3657.9,22124,0a2735b+grid,core M6 pairs half a pitch from the pin edges and no stack within the edge band: routes clean; flat +10.5 ps; 15 budget figures fail (tile input at u_lane0 -21.2 ps)
209,2026-12-26,ifm_lane,final,0.0,0.0,8.2,0,0,5965.7,40846,dad8b43,port copies of send and last; chain_head into a flop; reset and scan inputs 240 ps; tile outputs 240 ps with 30 ps hold
209,2026-12-26,ifm_top,final,0.0,0.0,9.0,0,0,3688.1,21666,dad8b43,tile stages held below their pairs: flat setup +14.0 ps, hold +25.6 ps SS and +8.2 ps FF; every budget met (least +2.1 ps in_min); tap 8.1 ps; insertion 458.4 ps
217,2026-12-26,ifm_lane,final,0.0,0.0,6.7,0,0,5915.6,40518,913dc0c,final layouts of release 2.0: every output holds 40 ps past the clock but the scan outputs; rst_n may change 35 ps early
217,2026-12-26,ifm_top,final,0.0,0.0,9.0,0,0,3689.6,21568,913dc0c,final layouts of release 2.0: flat setup +19.7 ps, hold +32.4 ps SS and +9.0 ps FF; every budget met (least +15.8 ps); tap 3.1 ps; M5 straps keep the rails' stacks at the pin edges
218,2026-12-26,ifm_lane,signoff,0.0,0.0,7.1,0,0,5915.6,40518,913dc0c,sign-off --record: SIGNOFF PASS (30 checks); setup +23.1 ps SS; hold +7.1 ps FF; IR 0.34% VDD 0.46% VSS; 64.7 mW TT; mutants 29/30 20/20
218,2026-12-26,ifm_top,signoff,0.0,0.0,7.6,0,0,3689.6,21568,b17a7b2,sign-off --record after the partition: SIGNOFF PASS (31 checks); setup +47.0 ps SS; hold +7.6 ps FF; IR 1.67% VDD 1.75% VSS; block 291.1 mW TT; mutants 30/30 20/20; faults 13 of 13
219,2026-12-26,ifm_lane,signoff,0.0,0.0,3.8,0,0,5952.5,40730,c68592f,release 2.0: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a fresh clone; SIGNOFF PASS (30 checks incl. record); setup +19.0 ps; IR 0.33% 0.49%; 64.7 mW; a first attempt at 71742ee stopped at rebuilt (views of the incremental build)
219,2026-12-26,ifm_top,signoff,0.0,0.0,7.2,0,0,3750.3,22074,c68592f,release 2.0: same make signoff; SIGNOFF PASS (31 checks incl. record); setup +49.4 ps; IR 1.45% 1.40%; 291.5 mW; every own check and the five proofs passed; flat +13.8 ps, hold +23.7 ps SS +9.1 ps FF; 76.8 min on 8 threads
220,2026-12-27,ifm_lane,final,0.0,0.0,3.4,,0,5860.5,39648,0729979,reproducible build: fresh clone built to GDS on 4 threads then a changed setup repair of the partition's detailed placement and its revert rebuilt incrementally; every database and netlist and the DEF and GDS of both levels equal the fresh build by sha256 (27 files); run 217 differed because the detailed placement hash lacked the mode SDC
220,2026-12-27,ifm_top,final,0.0,0.0,9.1,,0,3730.9,22001,0729979,reproducible build: same runs; the top reran from synthesis on the changed partition views and came back to the fresh build byte for byte after the revert; every stage also gave the same bytes at 2 threads as at 4
221,2026-12-27,ifm_lane+ifm_top,bench,,,,,,,,222f7f6,proofs for the mutant survivors of the second draw: make proof-command (flag command done after its accesses) and proof-crossing (register crossing; needs 3 clk edges per reg_clk period) for the top; proof-rewrite (bank word written between reads) for the partition; mutants top seed 2 28/30 18/20 and default 29/30 20/20; lane seed 2 29/30 19/20; new survivor ifm_bank_array.v:36 open
222,2026-12-27,ifm_lane,power,,,,,,,,a83630f,make power-breakdown on the build of run 219: 64.695 mW = SRAM Liberty 28.125 + adders 24.000 + flops 6.217 + clock gates and buffers 2.428 + repair buffers 2.092 + other 1.833 (each with its leakage); 4405 of 6288 flops behind 5 gates; banks enabled in 16.3% of cycles
222,2026-12-27,ifm_top,power,,,,,,,,a83630f,make power-breakdown on the build of run 219: 291.534 mW = own cells 21.749 + flag memories 7.004 + adders 4.000 + 4 x 64.695; own cells: flops 9.781 + clock buffers 3.680 + repair buffers 6.258 + other 2.030; no clock gate
225,2026-12-27,ifm_lane,final,0.0,0.0,3.2,,0,,,66301f3,"first layout with the SRAM clock gates alone: bank pins 270 to 287 ps against a latest flop of 257 ps; 42.10 mW (64.70 in release 2.0), standard cells 12.51 mW; power check alone"
225,2026-12-27,ifm_top,final,0.0,0.0,9.1,,0,,21942,66301f3,"first layout with the SRAM clock gates alone: flag memories at 398 and 403 ps against 404 ps; own power 26.32 mW, standard cells 21.35 mW; block 194.7 mW by hand"
226,2026-12-27,ifm_lane,final,0.0,0.0,4.9,,0,5912.7,40051,bc90e23,"seven layouts with flop gates; one-call tree kept in the partition (two calls with LVT gates missed port setup by 16.0 and 6.3 ps); 37.25 mW, standard cells 7.65 mW"
226,2026-12-27,ifm_top,final,0.0,0.0,8.7,,0,3557.2,21438,bc90e23,"gated trees built before the register tree, LVT flop gates, capture register on the free clock, outputs timed at their budget; skew 85.4 ps, least budget +5.9 ps, flat +9.5 / +6.8 ps; own 17.48 mW, block 166.5 mW"
227,2026-12-27,ifm_lane,signoff,0.0,0.0,2.7,0,0,5898.6,39839,e264952,"final layouts with free leaves moved toward the mean (port skew had failed at 51 ps); SIGNOFF PASS with --record, 30 checks; setup +8.0 ps; IR 0.24% 0.24%; 37.2 mW, standard cells 7.6 mW"
227,2026-12-27,ifm_top,signoff,0.0,0.0,6.8,0,0,3540.3,20870,e264952,"sign-off with --record: 30 checks passed, faults failed on a full disk; setup +15.5 ps; IR 0.75% 0.72%; block 166.4 mW, standard cells 12.6 mW; skew 65.3 / 51.7 ps, least budget +6.4 ps"
228,2026-12-27,ifm_lane,signoff,0.0,0.0,2.7,0,0,5898.6,39839,be1dc43,release 2.1: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a fresh clone; SIGNOFF PASS (30 checks incl. record and rebuilt); setup +8.0 ps; IR 0.24% 0.24%; 37.22 mW
228,2026-12-27,ifm_top,signoff,0.0,0.0,6.8,0,0,3540.3,20870,be1dc43,release 2.1: same make signoff; SIGNOFF PASS (31 checks incl. record); setup +15.5 ps; IR 0.75% 0.72%; block 166.39 mW; every own check and the nine proofs passed; 90.1 min on 8 threads
230,2026-12-27,ifm_top,bench,,,,,,,,04afac0,"mutants and coverage of the release 2.1 RTL with both draws: default 30/30 20/20 before (7c23fd1) and after; seed 2 28/30 17/20 before and 28/30 18/20 after; ifm_floor.v:202 (threshold copy loaded on floor events, first floor of a frame compared with the previous threshold) caught by the new extra bench case threshold_first (1.8 s); the other four answered by proof-saturation, proof-collector, proof-command and proof-crossing, of which proof-command and proof-crossing no longer elaborate on this RTL (ifm_clock_gate not read); lines 99.3% branches 98.9%"
230,2026-12-27,ifm_lane,bench,,,,,,,,04afac0,"mutants and coverage of the release 2.1 RTL with both draws: default 28/30 19/20 and seed 2 29/30 19/20 before (7c23fd1) and after; ifm_tile_read.v:157 (window gate open on every advance) and ifm_bank_array.v:36 (extra reads of bank 0) answered by the new make proof-window (k-induction depth 8 in 4 min 38 s; fails at step 7 on tests/faults/window_first.patch); ifm_chain.v:85 fails make proof-chain; ifm_repair.v:418 and ifm_bank.v:26 by proof-saturation and proof-rewrite, of which proof-rewrite no longer runs on this RTL (gated SRAM clocks on one clock); lines 99.8% branches 99.1%"
231,2026-12-27,ifm_lane,final,-21.2,-2087.0,-1.3,0,0,6031.9,41204,584a1b3,"first partition with 408 spares (outline 210 x 95.85 um); tin_ entry paths 21.2 ps short with six hold buffers each, entry leaf 83 ps after the mean at FF once the bank gates loaded its branch; sinkless-buffer check stops on release 2.1's partition (clkbuf_6_2__f_clk, clkbuf_6_3__f_clk)"
231,2026-12-27,ifm_top,cts,,,,,,,,584a1b3,"first top with 328 spares: clock stage stopped at its placement check, tap buffers of u_lane0 and u_lane1 on the middle channel's clusters; tie cells named as their nets stopped the partition's sign-off from reading final.v"
232,2026-12-27,ifm_lane,final,0.0,0.0,1.4,0,0,,,53f6a1a,"tile entry leaves from a global route after the bank gates hang: centring shift gave flat skew 122.1 ps, least step 98.0 ps, least step under an own buffer with the banks hung again 73.0 / 59.5 ps (SS / FF); flat setup +9.6 ps, least budget margin +1.7 ps"
233,2026-12-27,ifm_lane,signoff,0.0,0.0,3.2,0,0,5944.0,40248,456d444,"2.2 base partition: SIGNOFF PASS (30 checks) with record; setup +16.0 ps; IR 0.27% 0.25%; 37.20 mW (standard cells 7.60)"
233,2026-12-27,ifm_top,signoff,0.0,0.0,6.3,0,0,3588.6,21194,2a6414f,"2.2 base top: first run failed electrical (tout_data[8] slew 338.8 ps over 320 ps), four partition outputs then buffered in the routed repair stage; SIGNOFF PASS (30 checks, faults 15 of 15) with record; setup +53.7 ps; IR 0.82% 0.72%; block 166.33 mW; flat skew 71.4 / 64.0 ps, least budget +12.9 ps"
234,2026-12-27,ifm_top,eco_trial,0.0,0.0,9.0,0,0,3588.2,21190,143e3aa,"trial patch: two spare inverters in front of u_regs.rdata[0] D; 4 nets rerouted on M2 to M4, nothing above M5 changed, 0 router violations; rdata[0] setup at SS +144.5 to +98.3 ps"
235,2026-12-27,ifm_top,eco,0.0,0.0,9.0,0,0,3588.6,21194,2a6414f,"CONTROL.REPAIR_OFF on spares: 23 gates and 2 flops of the regs and combiner clusters, 50 nets rerouted, 0 cells added, removed, moved or resized; worst new path +9.9 ps (lane_flags[1]) after -115.6 and -19.0 ps in the first two attempts"
236,2026-12-27,ifm_top_eco,signoff,0.0,0.0,6.3,0,0,3588.6,21194,2a6414f,"ECO'd top: first run's frozen check could not read the base database (schema 0.139 > 0.129), start moved to the base DEF; SIGNOFF PASS (31 checks, frozen 16 of 16, nets_rerouted 50) with record; setup +23.9 ps; 166.34 mW; make eco-checks passed 8 checks"
237,2026-12-27,ifm_lane,signoff,0.0,0.0,1.9,0,0,5943.1,40267,5a8f37f,"release 2.2: make signoff SIGNOFF_FLAGS=--release THREADS=12 from a fresh clone; SIGNOFF PASS; setup +16.4 ps; IR 0.27% / 0.25%; 37.19 mW"
237,2026-12-27,ifm_top,signoff,0.0,0.0,8.0,0,0,3546.6,20696,5a8f37f,"release 2.2 base top: same make signoff; SIGNOFF FAIL on levels and record only (run beside the partition, block power without its copies), 28 passed; setup +41.2 ps; IR 0.77% / 0.73%; block 166.10 mW (own share and four partition copies)"
237,2026-12-27,ifm_top_eco,signoff,0.0,0.0,7.8,0,0,3546.6,20696,5a8f37f,"release 2.2 ECO'd top: same make signoff; SIGNOFF FAIL on levels and record only (same cause), 29 passed; setup +19.4 ps; 49 nets rerouted; block 166.10 mW (own share and four partition copies); own checks still running when recorded; CI passed at 5a8f37f in 14.3 min; fresh build equal to the incremental one byte for byte"
238,2026-12-27,ifm_top,final,0.0,0.0,9.0,0,0,3578.2,21236,f6d28fc,"base top laid out again with the flag memories' checks derated (-cell_check 1.10); flow worst setup +28.5 ps; flat hold at FF +22.3 ps at the flag memory pins, +10.7 ps at the bank pins, +9.0 ps overall; hold buffers 4.42% (shift paths of the re-stitched chains)"
238,2026-12-27,ifm_top,eco,0.0,0.0,13.9,0,0,3578.2,21236,574361d,"CONTROL and the register-port power-up mend on spares: 29 gates and 5 flops (regs 31, combiner 3), 69 nets rerouted, no cell added, removed, moved or resized; stopped first on a synchronizer stage with no placed neighbour, then lane_flags[1] -26.8 ps behind a hold buffer; worst new path +16.0 ps after both fixes"
238,2026-12-27,ifm_lane,signoff,0.0,0.0,1.9,0,0,5943.1,40267,203c3b9,"make signoff SIGNOFF_FLAGS=--record THREADS=14 in a fresh clone; SIGNOFF PASS (29 checks); setup +16.4 ps; IR 0.27% / 0.25%; 37.19 mW; layout equal to release 2.2's"
238,2026-12-27,ifm_top,signoff,0.0,0.0,5.2,0,0,3578.2,21236,203c3b9,"same run; SIGNOFF PASS (29 checks, faults among them); setup +37.2 ps; IR 0.75% / 0.72%; block 166.30 mW"
238,2026-12-27,ifm_top_eco,signoff,0.0,0.0,5.2,0,0,3578.2,21236,203c3b9,"same run; SIGNOFF PASS (30 checks, frozen 16 of 16, nets_rerouted 69); setup +26.3 ps (lane_flags[1]); mutants 29/30 and 20/20, the survivor caught by the crossing proof; block 166.30 mW; fresh build equal to the incremental one byte for byte"
239,2026-12-28,ifm_lane,signoff,0.0,0.0,1.9,0,0,5943.1,40267,7454556,"release 2.2: make signoff SIGNOFF_FLAGS=--release THREADS=12 from a fresh clone with an empty HOME; SIGNOFF PASS (30 checks, record within 2% of run 238); setup +16.4 ps; IR 0.27% / 0.25%; 37.19 mW"
239,2026-12-28,ifm_top,signoff,0.0,0.0,5.2,0,0,3578.2,21236,7454556,"release 2.2 base top: same run; SIGNOFF PASS (30 checks, faults 15 of 15); setup +37.2 ps; IR 0.75% / 0.72%; block 166.30 mW"
239,2026-12-28,ifm_top_eco,signoff,0.0,0.0,5.2,0,0,3578.2,21236,7454556,"release 2.2 ECO'd top: same run; SIGNOFF PASS (31 checks, frozen 16 of 16, 69 nets rerouted); setup +26.3 ps; block 166.30 mW; own checks all passed (power-up 12 runs, crossing proof on the patched RTL); fresh build equal to the incremental one byte for byte"
