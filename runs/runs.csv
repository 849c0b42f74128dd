038,2026-12-24,rms_top,signoff,61.3,0,9.3,,0,7611.7,spare islands clear of the fences (stream port fences end two rows lower) and firm from the chain stage (396abcf) on the working build: groute repair kept (7654 buffers; no RSZ-9988); top utilization 52.2% (49.6% in 035); floorplan check passes at both levels (62 islands; 0.13 um out at most; reach 22.0 um); SIGNOFF PASS rms_tile (+31.0/+10.8 ps) and rms_top (29); own checks all pass with 26 width classes =
039,2026-12-24,rms_top,signoff,61.3,0,9.3,,0,7611.7,release 1.2 (b947d6c): make signoff from a clean checkout in 58 min; SIGNOFF PASS at rms_tile (27) and rms_top (29); final.def equal to run 038's; every own check passes (26 width classes; scan 8/8 and 9/9 with spares); tag v1.1 rebuilt again with run 035's checksums and run 031's sign-off figures (placement slack routing)
040,2026-12-24,rms_top,signoff --release,61.3,0,9.3,,0,7611.7,release bars on the build of run 039: SIGNOFF PASS at rms_tile and rms_top (14 + 21 min); CI at b947d6c 10 of 10
041,2026-12-24,rms_top_eco2,signoff,52.5,0,6.9,,0,7611.7,ECO 2 frame done on release 1.2's routed top (3818e54) on the working build: 30 spare cells and 57 nets rerouted on M1-M5 with no cell added moved removed or resized; SIGNOFF PASS rms_top_eco2 (30) with frozen layers V5-M9 unchanged; own checks on the ECO all pass; release 1.2 bench evidence: STATUS[9] polling saw 1 of 6 frame ends
042,2026-12-24,rms_top_eco2,signoff,52.5,0,6.9,,0,7611.7,release 1.3: make signoff from a clean checkout of e3bdddb built the tile and release 1.2's top (run 039's final.def) and ECO 2 (run 041's final.def) and gave SIGNOFF PASS at rms_tile (28) and rms_top (30); the ECO's configuration could not be read after the feed point writer (power table not last); fixed in 8afb05d and the rest ran on the same build: SIGNOFF PASS rms_top_eco2 (31); every own check passes on both builds
043,2026-12-24,rms_top_eco2,signoff --release,52.5,0,6.9,,0,7611.7,release bars on the build of run 042: SIGNOFF PASS at rms_tile rms_top and rms_top_eco2; CI 12 of 12 at e3bdddb and 941c429; clean clone of v1.2 rebuilt run 039's final.def checksums
044,2026-12-25,rms_top_eco2,power breakdown,52.5,0,6.9,,0,7611.7,release 1.3 on the workload at TT by level unit and kind (scripts/power_breakdown.py on run 042/043 reports): 98.05 mW = 8 tiles 47.9 + SRAM views 18.1 (11.4 of it idle line store macros clocked) + SRAM figures 17.0 + top cells 15.0; waste: idle SRAM clocks; crosstalk repair 2.4 mW and 711 um2; 10970 hold buffers at the top (884 um2) and 2770 a tile
045,2026-12-25,rms_top,signoff --record,127.9,0,2.2,,0,6231.6,release 1.4 recovery on the working build (e7aa0f7): memory clock gates fed 4 levels ahead; chains by clock leaf; hold margin 3 ps without padding; crosstalk cures off with spacing and repair under the crosstalk bound (screen: 0 ends fail); west pins from release 1.3; SIGNOFF PASS rms_tile (+40.0/+2.4) and rms_top; 84.4 mW (98.1); tile 53.3%; top region 42.8% pending; hold buffers 896 (10970)
046,2026-12-25,rms_top,signoff,127.9,0,2.2,,0,6231.6,release 1.4 (e135a0b): make signoff from a clean clone beside the lock in 68 min; SIGNOFF PASS rms_tile (28) and rms_top (30) with lock and record; own checks pass but utilization_top and floorplan_top (42.8% pending); final.def equal to run 045; LEF equal to release 1.3; v1.3 clone rebuilt run 042 databases; CI 10 of 10
047,2026-12-25,rms_top,signoff --release,127.9,0,2.2,,0,6231.6,release bars on the build of run 046: SIGNOFF PASS at rms_tile (12 min) and rms_top (23 min); survivors top 2 and 29, tile 8 91 94 107
048,2026-12-25,rms_top,eco,109.0,0,3.3,3,0,6083.0,release 2.0 first layout (86fe631): south strip dropped; die 357.696 x 267.030 (95516 um2 1.340:1); region 13186.1 um2 46.1%; floorplan check failed chains (CKINVDCx20 not traced) and spare_reach 25.5 um; both fixed
049,2026-12-25,rms_top,groute,100.7,0,3.2,9,,5794.5,trial: stacks' channel cut to 4.368 um with the passage cut as much (first form without the passage cut: 132 tracks over); region 12990.0 um2 (48.0% on release 1.4's cells); not taken
050,2026-12-25,rms_top,groute,92.3,0,3.3,2132,,5795.7,trial: north channels cut to 7.0 um; region 12114.0 um2 (51.4% on release 1.4's cells); overflow at the channel mouths and the east stack over six stream pins; not taken
051,2026-12-25,rms_top,signoff --record,61.6,0,2.4,3,0,6035.4,release 2.0 working build (288c41f): spare grid kept against the blocks (reach 22.3 um); SIGNOFF PASS rms_tile and rms_top; 83.46 mW; clock tree 1329 cells (1917); crosstalk screen 2/0 none failing at both levels and modes; 3/-1 listed; review trials of V2 worse (64 and 79 tracks over)
052,2026-12-25,rms_top,signoff,61.6,0,2.4,3,0,6035.4,release 2.0 (e3f89a7): make signoff from a clean clone beside the lock in 70 min; SIGNOFF PASS rms_tile (28) and rms_top (30) with lock record and goals; own checks pass but utilization_top and floorplan_top (45.8% pending); tile final.def equal to release 1.4; LEF differs from 1.4 in size supply pins and 42 west pins; v1.4 clone rebuilt run 046 databases; CI 10 of 10
053,2026-12-25,rms_top,signoff --release,61.6,0,2.4,3,0,6035.4,release bars on the build of run 052: SIGNOFF PASS at rms_tile (12 min) and rms_top (23 min); survivors top 2 and 29, tile 8 91 94 107
054,2026-12-25,rms_top,signoff --record,74.6,0,2.6,75,0,6087.3,release 2.1 working build (9eac4d2): parity inject guard covers only the done cycle and the held response has no reset (fdd7672); runs inject_race and reset_lag fail on 2.0 and pass; SIGNOFF PASS rms_tile and rms_top; 84.25 mW; clock tree 1473 cells (1329); tile database equal to 2.0; crosstalk 2/0 none failing; 3/-1 listed (291 setup and 14 hold ends)
055,2026-12-25,rms_top,signoff,74.6,0,2.6,75,0,6087.3,release 2.1 first make signoff of 8a7e872 from a clean clone (46 min): databases equal to run 054; SIGNOFF PASS rms_tile; rms_top FAIL design (bench/runs 14 at most 12); every other top check passed; fixed in d002d93 by ending runs errors and core_reset with the two sweeps
056,2026-12-25,rms_top,signoff,74.6,0,2.6,75,0,6087.3,release 2.1 (0d064c5): make signoff from a clean clone beside the lock in 84 min; SIGNOFF PASS rms_tile (28) and rms_top (30) with lock record and goals; own checks pass but utilization_top and floorplan_top (46.2% pending); long runs 22 and width classes 26 pass; databases equal to run 054; LEF and pin order equal to release 2.0; v2.0 clone rebuilt run 052 databases; CI 10 of 10
057,2026-12-25,rms_top,signoff --release,74.6,0,2.6,75,0,6087.3,release bars on the build of run 056: SIGNOFF PASS at rms_tile (17 min) and rms_top (33 min); survivors top 2 and 29, tile 8 91 94 107
