run,date,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
qm_bank-01,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.002,0.0985,,3107.2,20266,first placement of the bank RTL; worst setup slack +0.206 ns; die 124.146 x 63.180 um at 55.9%
qm_bank-02,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.001,0.0997,,2871.1,18732,later RTL; floorplan and post-placement repair free to use barred cells (3780 of them); worst setup slack +0.192 ns
qm_bank-03,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.003,0.0997,,2924.5,18827,barred cells applied in every repair; none left; worst setup slack +0.128 ns
qm_bank-04,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.003,0.0990,,2927.8,18771,room for spare cells east of the state memory and a buffer on scan_en; CI flow from a clean build in 2 min 5 s; worst setup slack +0.154 ns
qm_bank-05,2026-12-23,qm_bank,9592fc8,synth,,,,,,,20160,REQ_DEPTH 10 chosen: 16661 cells at 8 and 22680 at 11
qm_slice-01,2026-12-23,qm_slice,uncommitted,place,-0.039,-1.079,,0.0992,,17210.6,141299,first placement of the top on a stand-in bank abstract; synthesis 118899 cells; failing paths in the bank router at about 40 levels
qm_slice-02,2026-12-23,qm_slice,uncommitted,place,-2.936,-465.273,,0.0983,,16783.6,,raw rst_n reaches the APB outputs; no macro halo and density 0.65 as well
qm_slice-03,2026-12-23,qm_slice,uncommitted,place,-2.937,-428.724,,0.0992,,16664.6,,same RTL with the halo and density of qm_slice-01; core clock -0.881 ns
qm_slice-04,2026-12-23,qm_slice,uncommitted,place,-0.054,-1.115,,0.0989,,17316.6,,local copy of the APB block with the synchronized core reset in core_ready
qm_slice-05,2026-12-23,qm_slice,uncommitted,place,-0.052,-9.547,,0.0994,,18115.6,,no macro halo and density 0.65; -0.728 ns before repair against -0.405; halo of 10 um kept
qm_slice-06,2026-12-23,qm_slice,uncommitted,place,-0.084,-24.264,,0.0987,,19421.6,,scan swap and stitch; pclk bus bits fell into the clk chains; barred cells in all repairs; hold margin 15 ps
qm_slice-07,2026-12-23,qm_slice,uncommitted,place,-0.045,-4.092,0.003,0.0999,,19513.7,148397,scan chains 8 x 2047 and 87 on pclk; 30% low-threshold cells; local APB copy and stand-in abstract
qm_slice-08,2026-12-23,qm_slice,uncommitted,place,-2.980,-454.413,0.000,0.0997,,20037.0,150048,bank views from the placed bank; RTL as written with the raw rst_n path; core clock -0.735 ns; synthesis 113184 cells
qm_bank-06,2026-12-23,qm_bank,uncommitted,route,0.000,0.000,0.008,0,0,,,first route; register file clock pins on leaf nets; clock slew 94 ps at TT on 135 pins (limit 60); setup slack +0.051 ns at SS
qm_bank-07,2026-12-23,qm_bank,uncommitted,signoff,0.000,0.000,0.012,0,0,3730.9,25578,own clock buffer for each register file; every layout and timing check passes; setup slack +0.074 ns at SS; IR drop 0.70%; die 128.034 x 65.340 um
qm_slice-09,2026-12-23,qm_slice,uncommitted,place,-0.302,-170.896,0.003,0.0988,,20755.7,156300,bank views; local APB copy with the synchronized core reset; repair judged the clock out of reach and stopped early
qm_slice-10,2026-12-23,qm_slice,uncommitted,place,-0.165,-23.768,0.003,0.0994,,20903.8,156569,repair priced at 20% of area for 1% of period and closing ends within reach
qm_slice-11,2026-12-23,qm_slice,uncommitted,place,-0.080,-1.573,0.001,0.0984,,21801.4,165296,RTL of qm_slice-07 (REQ_DEPTH 8) on the bank views; core logic -0.047 ns; worst is bank7 scan_out[7] to its port
qm_slice-12,2026-12-23,qm_slice,uncommitted,place,-2.968,-1556.702,0.003,0.0987,,20382.9,154557,RTL as written from the design description; the repair took itself back behind the raw rst_n path; alloc_ready paths -0.879 ns
qm_bank-08,2026-12-23,qm_bank,2b8929c,route,,,,0,204,,,outline at 56% of the routed area; router markers at two register-file pin columns; outline of qm_bank-07 kept
qm_slice-13,2026-12-23,qm_slice,uncommitted,place,0.000,0.000,0.001,,,13311.7,92911,reworked RTL (64180 cells after synthesis); die from the routed bank 542.592 x 208.980 um; worst setup slack +0.054 ns
qm_bank-09,2026-12-23,qm_bank,ad5903f,route,,,,0,0,,,register files on the common grid of sites and M5 tracks; core 9262 um2; routed utilization 55.84%
qm_slice-14,2026-12-23,qm_slice,3a43ce8,place,0.000,0.000,0.016,,,12596.9,86313,bank at 56% (138.294 x 70.740); die 583.686 x 219.780 um; 61866 cells after synthesis; worst setup slack +0.027 ns
qm_slice-15,2026-12-23,qm_slice,uncommitted,grt,0.000,0.000,0.015,132856,,,,clock tree met (+0.024 ns SS after repair); global route failed GRT-0116 on the 70 um strip; 6245 nets across a cut of 5753 tracks
qm_slice-16,2026-12-23,qm_slice,uncommitted,final,0.000,0.000,0.005,0,0,15505.4,121227,strip 100 um; die 583.686 x 250.020 um; all gcell edges keep free tracks; sign-off failed port_buffers (6 inputs) and shift-mode APB feed-through
qm_slice-17,2026-12-23,qm_slice,uncommitted,final,0.000,0.000,0.006,0,0,15727.9,126139,port buffers dont_touch behind the tree; shift APB feed-through not timed; sign-off slack passed; port_buffers still failed (7 deq_valid inputs)
qm_slice-18,2026-12-23,qm_slice,uncommitted,final,0.000,0.000,0.010,0,0,16071.8,126446,RTL of c1a8dda; inputs buffered again behind the tree; sign-off 12 checks passed (no drc/lvs/power/ir/function); flat SS +0.019 / FF hold +0.010 ns
qm_bank-10,2026-12-23,qm_bank,a211099,signoff,0.000,0.000,0.011,0,0,3746.3,25687,SIGNOFF PASS; setup +0.047 ns; IR 0.69%; 31.12 mW; mutants 26/30 and 17/20
qm_slice-19,2026-12-23,qm_slice,58db9c1,grt,-0.399,-518.701,,0,,,,reworked top RTL (63391 cells after synthesis) at the 100 um strip; repair after global routing stalled on the link responses into the queue table; stopped
qm_slice-20,2026-12-23,qm_slice,58db9c1,grt,-0.774,-921.930,,,,,,placement density 0.50 in place of 0.61; more overflow of the first routes; stopped
qm_slice-21,2026-12-23,qm_slice,58db9c1,grt,0.000,0.000,0.015,0,,,,strip 110 um; die 583.686 x 260.020 um; setup +0.024 ns after repair at global routing
qm_slice-22,2026-12-23,qm_slice,5a15606,signoff,0.000,0.000,0.010,0,0,15781,,strip 110 um and 2 um M8 and M9 straps; setup +9 ps in the flow; sign-off found the APB race, the random-start assertion and supply points off the straps; drc and lvs passed
qm_bank-11,2026-12-23,qm_bank,39006b9,signoff,0.000,0.000,0.011,0,0,3746.3,25687,SIGNOFF PASS on the frozen RTL (bank netlist unchanged); setup +0.047 ns; IR 0.69%; 31.12 mW
qm_bank_eco-01,2026-12-23,qm_bank_eco,39006b9,signoff,0.000,0.000,0.011,0,0,3746.7,25691,late change: SIGNOFF PASS; 4 cells added and 0 moved; setup +0.047 ns
qm_slice-23,2026-12-23,qm_slice,39006b9,signoff,0.000,0.000,0.011,0,0,15305,119433,frozen RTL; 27 checks passed; ir failed 4.43% VDD 3.53% VSS at the bank centres; size open 63136
qm_slice-24,2026-12-23,qm_slice,e79aa20,signoff,0.000,0.000,0.011,0,0,15980,,M7 pairs across each bank's pin middle and M8 and M9 filled with 2 um straps; drop 1.43% VDD 1.17% VSS (was 4.43% and 3.53%); drc passed; flat timing -14.3 ps at bank 7 to scan_out[1]; whole run stopped
qm_slice-25,2026-12-23,qm_slice,a4dea83,signoff,0.000,0.000,0.011,0,0,15734,125737,repairs see 75 ps more output delay on scan_out[0:7]; flat +6.3 ps; 27 checks passed incl. ir 1.43% and drc; electrical failed 41 SE pins at 0.3457 ns slew; size open 63136
qm_slice-26,2026-12-23,qm_slice,uncommitted,final,0.000,0.000,0.010,0,0,15291,,SLEW_MARGIN 20 in repair; electrical still failed (34 SE pins at 0.3457 ns behind another repair buffer); flat -8.8 ps at bank 7 to scan_out[7]; not kept
qm_slice-27,2026-12-24,qm_slice,63f2133,signoff,0.000,0.000,0.011,0,0,15734,125737,buffers near the slew limit resized after global-route repair with scan_en and test_mode free; electrical passed (worst 0.2735 ns); flat +8.4 ps; 28 checks passed; SIGNOFF OPEN on size 63136
qm_bank-12,2026-12-24,qm_bank,63f2133,signoff,0.000,0.000,0.011,0,0,3746.3,25687,rebuilt from an empty build folder; SIGNOFF PASS with the figures of qm_bank-11; setup +0.047 ns
qm_bank_eco-02,2026-12-24,qm_bank_eco,63f2133,signoff,0.000,0.000,0.011,0,0,3746.7,25691,rebuilt from an empty build folder; SIGNOFF PASS with the figures of qm_bank_eco-01; setup +0.047 ns
qm_slice-28,2026-12-24,qm_slice,1d9bbaf,bench,,,,,,,,bench checks on idle enqueue lanes, a link write backlog on one sub-bank and core reads with a slow clk; mutants 96.7% and 95% (survivors 14 and 107 left); runs 42 s under load
qm_slice_eco-01,2026-12-24,qm_slice_eco,5ec0f0e,signoff,0.000,0.000,0.011,0,0,15734,125737,top of qm_slice-27 over the changed banks; 29 checks passed; SIGNOFF OPEN on size 63136 only; survivors 14 and 107; bench 55 s under load
qm_slice-29,2026-12-24,qm_slice,43a3371,bench,,,,,,,,next-fit order check of each bank's offers; bank mutants 96.7% and 95% (survivors 11 and 92, timing only); top 96.7% and 95% (survivors 14 and 107); runs 35.9 s on an idle machine
qm_bank-13,2026-12-24,qm_bank,c1b02c6,signoff,0.000,0.000,0.011,0,0,3746.3,25687,whole sign-off from an empty build folder; SIGNOFF PASS with the figures of qm_bank-12
qm_bank_eco-03,2026-12-24,qm_bank_eco,c1b02c6,signoff,0.000,0.000,0.011,0,0,3746.7,25691,whole sign-off from an empty build folder; SIGNOFF PASS with the figures of qm_bank_eco-02
qm_slice-30,2026-12-24,qm_slice,c1b02c6,route,0.000,0.000,0.011,0,,15734,125737,layout rebuilt from an empty build folder with the figures of qm_slice-27 (flat +8.4 ps); both top sign-off runs side by side ran out of memory and were killed
qm_slice-31,2026-12-24,qm_slice,4b7d811,signoff,0.000,0.000,0.011,0,0,15734,125737,full update queue led by copy updates of every word in the state-word run; mutants 96.7% and 100% (survivor 14 only; 107 caught); 29 checks passed; SIGNOFF OPEN on size only; runs 48 s beside other work
qm_bank-14,2026-12-24,qm_bank,988433a,signoff,0.000,0.000,0.011,0,0,3746.3,25687,bench with the final check shortened; SIGNOFF PASS with the figures of qm_bank-13; mutants 96.7% and 95% (survivors 11 and 92); runs 35.9 s beside other runs
qm_bank_eco-04,2026-12-24,qm_bank_eco,988433a,signoff,0.000,0.000,0.011,0,0,3746.7,25691,bench with the final check shortened; SIGNOFF PASS with the figures of qm_bank_eco-03; runs 37.8 s beside other runs
qm_slice-32,2026-12-24,qm_slice,988433a,signoff,,,,0,0,15734,125737,bench with the final check shortened (12 runs 31.8 s alone on an idle machine); SIGNOFF FAIL: the timing audit ran into its 60-minute time-out with 27 threads on 15 cores and the bank runs rewrote their reports during the run; bench checks passed (mutants 96.7% and 100%; gatesim 1688 s)
qm_slice_eco-02,2026-12-24,qm_slice_eco,988433a,bench,,,,,,,,function checks and power with the new bench; 7 of 7 passed; mutants 96.7% and 100% (survivor 14); gatesim 1125 s; 261.39 mW as before
qm_slice-33,2026-12-24,qm_slice,2344df5,signoff,0.000,0.000,0.011,0,0,15734,125737,the top alone with the new bench and patience 5; 29 checks passed; SIGNOFF OPEN on size only; mutants 96.7% and 100% (survivor 14); runs 27.0 s; whole run 85 min
qm_slice_eco-03,2026-12-24,qm_slice_eco,279e69b,signoff,0.000,0.000,0.011,0,0,15734,125737,the top over the changed banks judged whole with the new bench and patience 5; 30 checks passed; SIGNOFF OPEN on size only; survivor 14; audit ended 67 min after slack; whole run 99 min
qm_bank-15,2026-12-25,qm_bank,bc15135,bench,,,,,0,,,second draws: DRC seeds 2 and 3 clean (36 of 112 windows each); mutant seed 2 left survivors 17 (unreachable count bit) and 27 (sub-bank 2 read queue); link credit run on every sub-bank catches 27; function checks with gatesim and power 7 of 7 passed; mutants 96.7% and 95%; 31.12 mW
qm_bank_eco-05,2026-12-25,qm_bank_eco,bc15135,bench,,,,,,,,function checks with gatesim and power on the bench of bc15135; 7 of 7 passed; mutants 96.7% and 95% (survivors 11 and 92); 31.12 mW
qm_slice-34,2026-12-25,qm_slice,bc15135,bench,,,,,0,,,second draw of DRC windows (seed 2) clean on 307 of 1534 windows; function checks with gatesim and power on the bench of bc15135; 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW
qm_slice_eco-04,2026-12-25,qm_slice_eco,bc15135,bench,,,,,,,,function checks with gatesim and power on the bench of bc15135; 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW
qm_slice-35,2026-12-25,qm_slice,60c75ff,bench,,,,,,,,further mutant draws on the bench of a1eae0f (top seed 2: 90% and 75%; top seed 3: 83.3% and 70%, below the 85% limit); bench of c1cad48 catches six survivors; first function runs failed at the bench's compilation in four groups; on 60c75ff 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW
qm_bank-16,2026-12-25,qm_bank,60c75ff,bench,,,,,,,,bank seed-3 mutant draw 96.7% and 90% on the bench of a1eae0f (survivors 14; 95 and 103 equivalent); function checks with gatesim and power on 60c75ff; 7 of 7 passed; mutants 96.7% and 95% (survivors 11 and 92); 31.12 mW; see qm_slice-35
qm_bank_eco-06,2026-12-25,qm_bank_eco,60c75ff,bench,,,,,,,,function checks with gatesim and power on the bench of 60c75ff; 7 of 7 passed; mutants 96.7% and 95% (survivors 11 and 92); 31.12 mW; see qm_slice-35
qm_slice_eco-05,2026-12-25,qm_slice_eco,60c75ff,bench,,,,,,,,function checks with gatesim and power on the bench of 60c75ff; 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW; see qm_slice-35
qm_slice-36,2026-12-25,qm_slice,bbe4cec,bench,,,,,,,,further mutant draws repeated with the bench of 60c75ff: seed 2 93.3% and 85% (survivors 13 27 94 102 108); seed 3 90% and 70% (survivors 18 23 28 92 98 100 104 106 108); both pass; see qm_slice-35
qm_bank-17,2026-12-25,qm_bank,33b72f5,bench,,,,,,,,function checks with gatesim and power on the bench of 33b72f5 (refill step and pace drains); 7 of 7 passed; mutants 100% and 95% (survivor 92); 31.12 mW; see qm_slice-37
qm_bank_eco-07,2026-12-25,qm_bank_eco,33b72f5,bench,,,,,,,,function checks with gatesim and power on the bench of 33b72f5; 7 of 7 passed; mutants 100% and 95% (survivor 92); 31.12 mW; see qm_slice-37
qm_slice_eco-06,2026-12-25,qm_slice_eco,33b72f5,bench,,,,,,,,function checks with gatesim and power on the bench of 33b72f5; 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW; see qm_slice-37
qm_slice-37,2026-12-25,qm_slice,33b72f5,bench,,,,,,,,refill pace stated in the specification and timed by the state word run; function checks with gatesim and power on 33b72f5: 7 of 7 passed; mutants 96.7% and 100% (survivor 14); 261.39 mW; further draws seed 2 96.7% and 90%; seed 3 93.3% and 80%; CI 1199 s beside the draws
qm_bank-18,2026-12-25,qm_bank,33b72f5,bench,,,,,,,,bank seed-3 mutant draw repeated as a sign-off run on the bench of 33b72f5: 100% and 90% (survivors 95 and 103; both equivalent); see qm_slice-37
qm_slice-38,2026-12-26,qm_slice,f3e94b1,route,0.000,0.000,0.006,0,0,,73212,fetch path with three loaded cells a list and four held responses a sub-bank; credit width; one-bank allocation; acknowledge kept in core reset; flow setup +20.4 ps; flat timing passes in both modes (func +20.4 ps SS setup and +5.5 ps FF hold); a first layout with fixed response priority missed by 114 ps and one with offer registers failed global route; see qm_slice-38
qm_bank-19,2026-12-26,qm_bank,fe34658,signoff,0.000,0.000,0.011,0,0,3746.3,25687,bank netlist and layout unchanged; whole run with the new bench; SIGNOFF PASS; mutants 100% and 95%; coverage 100% and 99.02%; 31.31 mW; see qm_slice-38
qm_bank_eco-08,2026-12-26,qm_bank_eco,fe34658,signoff,0.000,0.000,0.011,0,0,3746.7,25691,SIGNOFF PASS but on a copy of the late change's sources made before commit f3e94b1, so its bench ran an older response path at the top; superseded by qm_bank_eco-09
ci-fe34658,2026-12-26,both,fe34658,ci,,,,,,,,CI on a fresh clone with an empty home: 16 of 16 steps in 1085 s beside the whole sign-off runs of the top and the late change's bank
qm_bank_eco-09,2026-12-26,qm_bank_eco,fe34658,signoff,0.000,0.000,0.011,0,0,3746.7,25691,whole run repeated on a fresh copy of the late change's sources (layout identical); SIGNOFF PASS; mutants 100% and 95%; 31.31 mW
qm_slice-39,2026-12-26,qm_slice,fe34658,signoff,0.000,0.000,0.009,0,0,17912,137050,whole run on the layout of qm_slice-38: every check passed but size (open) and levels (the bank runs were still going at its start; levels alone passed afterwards); setup +0.034 ns; mutants 93.3% and 100% (survivors 14 and 27); coverage 99.7% and 99.0%; power 15.38 mW without the banks
qm_slice_eco-07,2026-12-26,qm_slice_eco,fe34658,signoff,0.000,0.000,0.009,0,0,17912,137050,whole run of the top over the changed banks after every bank run had ended: SIGNOFF OPEN, 29 passed, size only; levels passed; 265.89 mW with the banks; IR 1.44% and 1.17%; mutants 93.3% and 100% (survivors 14 and 27)
qm_slice-40,2026-12-26,qm_slice,49f6eda,route,-0.001,-0.001,0.011,0,0,,82008,first layout of the free staging by bank and the 4-cycle credit loop; sign-off timing missed setup at SS by 1.3 ps on the queue table's fetch loop (flow report -17.7 ps); superseded by qm_slice-41
qm_slice-41,2026-12-26,qm_slice,49f6eda,route,0.000,0.000,0.007,0,0,,82008,second layout with a 20 ps setup margin of repair; sign-off timing +28.2 ps setup at SS and +6.7 ps hold at FF; flat timing +10.8 ps and +6.7 ps; own checks and their cases passed
qm_bank-20,2026-12-26,qm_bank,37636f8,signoff,0.000,0.000,0.011,0,0,3746.3,25687,bank netlist unchanged and layout run again; whole run with the bench of the free staging; SIGNOFF PASS; mutants 100% and 95%; coverage 100% and 99.02%; 31.32 mW
qm_bank_eco-10,2026-12-26,qm_bank_eco,37636f8,signoff,0.000,0.000,0.011,0,0,3746.7,25691,late change applied again over the bank; whole run on a fresh copy of its sources; SIGNOFF PASS; 4 cells added and none moved; mutants 100% and 95%
ci-37636f8,2026-12-26,both,37636f8,ci,,,,,,,,CI on a fresh clone with an empty home: 16 of 16 steps in 2897 s beside the top's whole sign-off run (the top's mutant step 2895 s)
qm_slice-42,2026-12-26,qm_slice,37636f8,signoff,0.000,0.000,0.007,0,0,19936,151520,whole run on the layout of qm_slice-41 after both bank runs had ended: SIGNOFF OPEN, 28 passed, size only; setup +0.028 ns, hold +0.007 ns; 267.95 mW with the banks; IR 1.44% VDD and 1.17% VSS; mutants 96.7% and 90% (survivors 14, 109, 110); lines 99.76%, branches 99.05%; bench runs 44.4 s beside CI
qm_slice_eco-08,2026-12-26,qm_slice_eco,37636f8,signoff,0.000,0.000,0.007,0,0,19936,151520,whole run of the top over the changed banks after the top's run had ended: SIGNOFF OPEN, 29 passed, size only; 267.96 mW with the banks; IR 1.44% VDD and 1.17% VSS; mutants 96.7% and 90% (survivors 14, 109, 110)
ci-89e485a,2026-12-26,both,89e485a,ci,,,,,,,,CI on a fresh clone with an empty home, alone: 16 of 16 steps in 959 s; the top's bench runs 36.0 s; mutants 96.7% and 90%
qm_bank-21,2026-12-26,qm_bank,1c3f505,signoff,0.000,0.000,0.011,0,0,3746.3,25687,make signoff from an empty build folder on a fresh clone; layout identical to qm_bank-20; SIGNOFF PASS (lock not applicable in the clone; passed alone in the checkout); see qm_slice-43
qm_bank_eco-11,2026-12-26,qm_bank_eco,1c3f505,signoff,0.000,0.000,0.011,0,0,3746.7,25691,same run; late change applied again from an empty build folder; SIGNOFF PASS; 4 cells added and none moved; see qm_slice-43
qm_slice-43,2026-12-26,qm_slice,1c3f505,signoff,0.000,0.000,0.007,0,0,19936,151520,same run; layout identical to qm_slice-41; SIGNOFF OPEN, 28 passed, size only; flat timing and own checks passed; mutants 96.7% and 90%; see qm_slice-43
qm_slice_eco-09,2026-12-26,qm_slice_eco,1c3f505,signoff,0.000,0.000,0.007,0,0,19936,151520,same run; SIGNOFF OPEN, 29 passed, size only; 267.96 mW with the banks; see qm_slice-43
ci-dbdb7e4,2026-12-26,both,dbdb7e4,ci,,,,,,,,CI on a fresh clone with an empty home, alone: 16 of 16 steps in 859 s; the top's bench runs 38.3 s; mutants 96.7% and 95% (survivors 14 and 109; 110 caught by update_head)
ci-c1f419c,2026-12-26,both,c1f419c,ci,,,,,,,,CI on a fresh clone with an empty home, alone: 16 of 16 steps in 907 s; the top's bench runs 40.5 s; mutants 96.7% and 100% (survivor 14; 109 caught by link_hold and 110 by update_head)
