run,date,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
qm_bank-01,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.002,0.0985,,3107.2,20266,first placement of the bank RTL; worst setup slack +0.206 ns; die 124.146 x 63.180 um at 55.9%
qm_bank-02,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.001,0.0997,,2871.1,18732,later RTL; floorplan and post-placement repair free to use barred cells (3780 of them); worst setup slack +0.192 ns
qm_bank-03,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.003,0.0997,,2924.5,18827,barred cells applied in every repair; none left; worst setup slack +0.128 ns
qm_bank-04,2026-12-23,qm_bank,uncommitted,place,0.000,0.000,0.003,0.0990,,2927.8,18771,room for spare cells east of the state memory and a buffer on scan_en; CI flow from a clean build in 2 min 5 s; worst setup slack +0.154 ns
qm_bank-05,2026-12-23,qm_bank,9592fc8,synth,,,,,,,20160,REQ_DEPTH 10 chosen: 16661 cells at 8 and 22680 at 11
