run,id,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
first synthesis,bank-synth-01,rci_bank,synth,,,,,,157800,8410,25000b0
first synthesis,top-synth-01,rci_top,synth,,,,,,601960,30904,0d570e3
stock placement,bank-place-01,rci_bank,place,-0.659,-104.725,-0.315,,,210233,11316,25000b0
setup repair and final budgets,bank-place-02,rci_bank,place,0.105,0.000,-0.317,,,209035,11215,25000b0
grid check on unplaced cells,top-floorplan-01,rci_top,floorplan (stopped at the grid check),,,,,,,,0d570e3
tied bank outputs,top-place-01,rci_top,place (stopped at the constraint check),,,,,,,,0d570e3
lockup latches at the scan outputs,top-place-02,rci_top,place,-2.705,-19.431,-0.222,,,775248,38289,0d570e3
final bank views,top-place-03,rci_top,place,0.003,0.000,-0.214,,,773562,38219,0d570e3
flipped SRAM,check-floorplan-01,rci_bank,floorplan check (fails as intended),,,,,,,,25000b0
bad inputs,gates-01,rci_bank,floorplan and place (each stops as intended),,,,,,,,25000b0
32 table entries,bank-synth-02,rci_bank,synth,,,,,,251480,13445,7b64de1
32 entries in the old outline,bank-place-03,rci_bank,place (stopped in detailed placement),,,,,,,,7b64de1
32 table entries,top-synth-02,rci_top,synth,,,,,,637600,32216,7b64de1
outline for 32 entries,bank-place-04,rci_bank,place,-0.012,-0.012,-0.291,,,332235,17526,7b64de1
arms for 32 entries,top-place-04,rci_top,place,0.011,0.000,-0.266,,,823894,40183,7b64de1
first global routing,bank-route-01,rci_bank,global route (overflow),0.056,0.000,0.050,5556,,362005,18857,uncommitted flow
placement by row,bank-place-05,rci_bank,place,,,,,,,,42da74e
three buffer sizes and SRAM branch,bank-cts-01,rci_bank,cts,0.015,0.000,0.051,,,,,42da74e
Metal5 over the SRAMs,bank-route-04,rci_bank,global route,,,,0,,,,42da74e
SRAM pin edges blocked,bank-route-05,rci_bank,route and final,-0.915,-46.642,0.030,0,0,364861,19096,eba8605
bank branches with repeaters and root balance,top-cts-01,rci_top,cts,-0.240,-1.371,0.049,,,906255,44199,uncommitted flow
south arm density and layer adjustments,top-route-01,rci_top,global and detailed route,0.094,0.000,0.021,0,0,912520,45118,uncommitted flow
clock nets renamed apart from their buffers,top-route-02,rci_top,route and final,0.132,0.000,0.025,0,0,911547,45089,uncommitted flow
routed bank views,top-final-01,rci_top,final,-0.107,-0.170,0.020,0,0,905092,44646,uncommitted flow
first whole sign-off runs,signoff-01,both,signoff,-1.610,-229.3,-0.005,0,0,,,47720c3
fitted wire RC,bank-route-06,rci_bank,global route (overflow after repair),0.103,,,9,,,,6d79fc8
main strip one row taller and ECO step,bank-route-07,rci_bank,route final and ECO,0.084,0.000,0.050,0,0,373008,19527,3856418
top on the new bank with fitted wire RC and ECO step,top-final-02,rci_top,synth to final and ECO,0.133,0.000,0.014,0,0,913803,45181,3856418
make signoff with both levels side by side,signoff-02,both,signoff (top FAIL: DRC deck killed for memory; LVS read no bank report),0.084,0.000,0.014,0,,,,24802e0
top alone after signoff-02 on five jobs,signoff-03,rci_top,signoff (passes all but levels; DRC and LVS failed on stale rows),0.133,0.000,0.014,0,0,913803,45181,66190e5
flat timing with the flow platform Liberty,flat-timing-02,both,flat timing (signoff-02 layouts),0.083,0.000,0.034,,,,,
SRAM outputs buffered at 90% in the ECO step,bank-route-08,rci_bank,final and ECO (electrical: u_heat A_DOUT[12] 74.9 fF),0.324,0.000,0.053,0,0,373171,19542,
SRAM outputs buffered at half their limit in the ECO step,bank-route-09,rci_bank,final and ECO (sign-off setup -0.075 ns; touch-up by hand +0.086 ns),0.333,0.000,0.052,0,0,374527,19636,f6f7b99
top on the bank of bank-route-09 with the touch-up,top-final-03,rci_top,floorplan to touch-up,0.186,0.000,0.039,0,0,910983,45039,cdcd65f
make signoff end to end with the levels one after the other,signoff-04,both,signoff (bank PASS; top FAIL on one clock pin slew 157.55 ps; flat -0.086 ns on scan_en),0.086,0.000,0.013,0,0,,,cdcd65f
top alone with the clock-slew row in pending,signoff-05,rci_top,signoff (OPEN: one clock pin slew 157.55 ps),0.220,0.000,0.013,0,0,910983,45039,502c7bb
bank view and flat timing of scan_en compared on the layouts of signoff-04,view-checks-01,both,timing analysis (view 0.33 ns kinder: derates missing from the view's checks 0.186 ns),,,,,,,,5d1cb68
incremental ECO on the bank of signoff-04,eco-01,rci_bank,ECO (predicted +0.115 ns; sign-off +0.095 ns),0.095,0.000,0.054,0,0,,,e68fc5e
bank rebuilt with the clock-path limit and its scan-enable tree,bank-route-10,rci_bank,synth to views (first try stopped at the global-routing floor: -0.514 ns),0.457,0.000,0.046,0,0,381398,19736,c6f1ca9
bank sign-off of bank-route-10,signoff-06,rci_bank,signoff (PASS),0.128,0.000,0.051,0,0,381398,19736,c6f1ca9
top on the bank of bank-route-10,top-final-04,rci_top,synth to views (four tries stopped at placement or the tree stage),0.474,0.000,0.034,0,0,920060,45628,a486cb1
top sign-off on the layouts of top-final-04 and the own checks,signoff-07,rci_top,signoff (every check passed; FAIL on a stale pending row; own: budgets and clock slew miss),0.323,0.000,0.035,0,0,920060,45628,a486cb1
first release runs of both levels and make handoff (layouts since replaced),release-1.0,both,signoff --release (bank PASS 31; top PASS 32) and handoff,0.128,0.000,0.035,0,0,,,bd64511
bank rebuilt from an empty build folder: wire-limited clock nets split and SRAM-pin antennas in the ECO step (three ECO attempts),bank-route-11,rci_bank,synth to views,0.328,0.000,0.056,0,0,382205,19858,2d2ce09
top on the bank of bank-route-11 in the same build,top-final-05,rci_top,synth to views,0.398,0.000,0.044,0,0,919834,45462,2d2ce09
make signoff step one: bank sign-off,signoff-08,rci_bank,signoff (PASS 30),0.130,0.000,0.055,0,0,382205,19858,6e18e01
make signoff from the clean build: top sign-off and every own check,signoff-09,rci_top,signoff (PASS 31; every own check PASS),0.233,0.000,0.050,0,0,919834,45462,6e18e01
bank rebuilt from an empty build folder with an antenna cell under each input pin placed before global routing (a first attempt fixing the cells before placement stopped at the route floor),bank-route-12,rci_bank,synth to views,0.266,0.000,0.056,0,0,382388,19843,0d1ec44
top on the bank of bank-route-12 in the same build; its sign-off missed removal on rst_n in mode shift,top-final-06,rci_top,synth to views,0.498,0.000,0.033,0,0,916615,45319,0d1ec44
top final stage again with a delay cell before the reset synchronizer (top ECO hook),top-final-07,rci_top,final to views,0.498,0.000,0.033,0,0,916631,45320,00dbabe
make signoff step one on the clean build: bank sign-off,signoff-10,rci_bank,signoff (PASS 30),0.155,0.000,0.059,0,0,382388,19843,1d320f3
top sign-off alone on top-final-07 and every own check,signoff-11,rci_top,signoff (PASS 31; every own check PASS),0.283,0.000,0.032,0,0,916631,45320,a37812e
release runs of both levels on bank-route-12 (b78544e) and top-final-07 (07be649) and make handoff,release-1.0,both,signoff --release (bank PASS 31; top PASS 32) and handoff,0.155,0.000,0.032,0,0,,,07be649
both levels from an empty build folder on the repaired RTL (d102262); the bank's views equal those of bank-route-12,top-final-08,rci_top,synth to views,0.288,0.000,0.043,0,0,930121,46105,d102262
make signoff on the views of top-final-08: bank PASS; the top stopped on one setup miss of 0.034 ns at a lane 3 clock-gate enable,signoff-12,both,signoff (bank PASS 30; top slack 41 of 42),0.155,0.000,0.059,0,0,382388,19843,4de1d9b
top final stage again with the lane 3 clock-gate enable drivers widened in the ECO hook,top-final-09,rci_top,final to views,0.288,0.000,0.043,0,0,930121,46105,58175f5
top sign-off alone on top-final-09 and every own check; budgets fails (pending),signoff-13,rci_top,signoff (PASS 31; own checks PASS but budgets),0.090,0.000,0.045,0,0,930147,,cda565a
top final stage again: scan_en's port buffer beside its port and delay buffers ahead of the south banks' clock leaves in the ECO hook,top-final-10,rci_top,final to views,0.290,0.000,0.043,0,0,930312,46112,6ab0762
top sign-off alone on top-final-10 and the own checks; flat timing missed setup by 0.033 ns from prom_cmd_ready (budgets passed),signoff-14,rci_top,signoff (PASS 31; flat timing FAIL),0.091,0.000,0.049,0,0,930312,,794871c
top final stage again with the inputs repaired against the die's mean clock arrival; flat timing still -0.026 ns (checked before sign-off),top-final-11,rci_top,final to views,0.302,0.000,0.043,0,0,930335,46113,024bed2
top final stage again with a delay buffer ahead of each promotion-entry clock gate,top-final-12,rci_top,final to views,0.274,0.000,0.043,0,0,930664,46130,39bbb9b
top sign-off alone on top-final-12 and every own check through the recipe's summary; all pass,signoff-15,rci_top,signoff (PASS 31; own checks PASS),0.161,0.000,0.045,0,0,930664,,7fb4e4b
release runs of both levels (bank on 32117ea; top on 9e4bec5) and make handoff,release-1.0.1,both,signoff --release (bank PASS 31; top PASS 32) and handoff,0.161,0.000,0.045,0,0,,,9e4bec5
the top rebuilt from synthesis on the repaired RTL (ab5ef25); flat timing -0.240 ns at a far clock-gate enable and scan_en 0.084 ns over its budget (checked before sign-off),top-final-13,rci_top,synth to views,0.267,0.000,0.044,0,0,930931,46408,1d234d0
top final stage again with every far x1 clock-gate enable driver widened and scan_en's port buffer a buf_4,top-final-14,rci_top,final to views,0.412,0.000,0.040,0,0,931096,46408,03447af
bank sign-off on the repaired RTL and bench (layout of bank-route-12),signoff-16,rci_bank,signoff (PASS 30),0.155,0.000,0.059,0,0,382388,19843,b7081a4
top sign-off on top-final-14 and the own checks; DRC and LVS had not ended when recorded (27 checks passed),signoff-17,rci_top,signoff (27 passed; drc and lvs not ended),0.293,0.000,0.041,0,,931096,,b7081a4
top sign-off on top-final-14 run again alone and every own check through the recipe's summary,signoff-18,rci_top,signoff (PASS 31),0.293,0.000,0.041,0,0,931096,46408,da92e0e
release runs of both levels on 6032460 and make handoff,release-1.0.2,both,signoff --release (bank PASS 31; top PASS 32) and handoff,0.293,0.000,0.041,0,0,,,6032460
