run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,note
001,2026-12-23,rms_tile,views,26.5,0,11.1,,0,3962,first layout of the RTL; core at 54% of the scan netlist; 62% used after routing; overflow not recorded
002,2026-12-23,rms_tile,views,32.4,0,12.0,2,0,3880.5,core for 15% growth; placed 48.3% and routed 53.0%; placed design below the 51% floor
003,2026-12-23,rms_tile,views,27.4,0,12.2,5,0,3890.5,core for 8% growth and 1.035 aspect; placed 51.3% and routed 56.5%; hold margin 15 ps took 3300 hold buffers
004,2026-12-23,rms_tile,views,33.0,0,8.5,4,0,3810.8,hold margin 10 ps; 2230 hold buffers; routed 55.4%
005,2026-12-23,rms_tile,views,25.9,0,9.3,5,0,3816.3,clock gates moved to LVT after the flop swap; placed WNS -3.5 ps and TNS -5.8 ps before the tree; routed 55.5%
006,2026-12-23,rms_top,cts,-11.9,-11.9,-71.1,,,4653,first top tree; the SRAM clock detach took 404 data pins as clock pins; a register at 938 ps of latency
007,2026-12-23,rms_top,route,2.6,0,10.0,3192,3,,macro clock fixed; three M4 spacing markers where macro backs and tile 0 abut the weight store
008,2026-12-23,rms_top,views,66.9,0,8.2,4248,0,5692.0,blocks 0.072 um apart; sign-off timing failed shift hold on rst_n (-25.1 ps) and clock slew 111 ps at the SRAM leaf
009,2026-12-23,rms_top,views,47.4,0,8.8,2317,0,5510.7,resets asynchronous in shift; SRAMs on own buffers off ungated nets; sign-off timing passed (SS setup 54.1 ps; FF hold 8.4 ps); logic region 25.6%
010,2026-12-23,rms_top,views,49.8,0,8.8,3693,0,5657.1,newer RTL with 17161 cells in synthesis; sign-off timing passed (SS setup 44.4 ps; FF hold 8.2 ps; port skew 11.7 ps)
011,2026-12-23,rms_tile,signoff,33.6,0,8.8,,0,3821.5,SIGNOFF PASS on the layout of run 005; IR 0.20%; power 5.91 mW; mutants 96.7% and 85%
012,2026-12-23,rms_top,groute,27.5,0,10.0,4581,,,RTL with the new ring node and reset synchronizer (17229 cells in synthesis); 1580 tracks at the first route; repair split the north tiles' broadcast nets by tile
013,2026-12-23,rms_top,views,57.4,0,7.2,10,0,5523.9,north broadcast copies in regions under their channel mouths with one unbuffered net a bit; stream port registers over groups of 8 pins; sign-off timing passed (SS setup 65.1 ps; FF hold 6.1 ps)
014,2026-12-23,rms_top,views,99.1,0,6.3,8,0,5677.0,soft blockages 4 um deep at the channel ends; 9 tracks at the first route; sign-off timing passed (SS setup 107.0 ps; FF hold 7.1 ps)
015,2026-12-23,rms_top,signoff,107.0,0,7.1,8,0,5677.0,first whole sign-off on run 014: FAIL on equiv and rtl (inserted tile scan inputs) and power and ir (ring clock in the workload); mutants 80%
016,2026-12-23,both,signoff,107.0,0,7.1,8,0,5677.0,make signoff from a clean checkout of f7d4cfb: SIGNOFF PASS at rms_tile and rms_top; top IR 1.06%; top power 96.5 mW
017,2026-12-23,rms_top,groute,63.8,0,10.0,30,0,5049.1,arrangement D: stacks at the west and east edges with the memories between two spines; tile 83.862 x 86.400 um; die 357.696 x 267.030 um (95516 um2); detailed route took the 30 tracks with no marker
018,2026-12-23,both,eco,19.8,0,10.4,,0,3811.2,first ECO stage on the routed database: nothing to repair for setup or design rules; hold padded to the 10 ps margin (327 cells on the tile of run 017; 1296 on the top of run 016); flow figures of the tile
019,2026-12-23,rms_tile,signoff,25.7,0,10.0,,0,3811.2,tile sign-off on arrangement D's tile after the ECO: every check passed but the record (power 5.70 mW against 5.91 recorded)
020,2026-12-23,rms_top,signoff,70.8,0,9.8,4,0,7627.9,paged line store on arrangement D with a 6.48 um south strip (die 357.696 x 273.510 um); logic region 52.3%; FAIL on mutants (25 of 30); levels and a stale pending row; rate 8.0 at 6144 pixels
021,2026-12-23,both,signoff,70.8,0,9.8,4,0,7627.9,make signoff from a clean checkout of 4261662: SIGNOFF PASS at rms_tile and rms_top in 61 min; own checks pass but flat timing (FF hold -23.4 ps) and the long run tail5968; both in signoff/pending
022,2026-12-23,rms_top,flat timing,20.0,0,10.1,,,7627.9,flat timing on the build of run 021 with both levels' parasitics stitched at the tile pins: FF hold -23.4 ps became +10.1 ps; the old reads dropped the top's wire on every net crossing a tile pin
023,2026-12-23,both,signoff,70.8,0,9.8,4,0,7627.9,release 1.0: make signoff from a clean checkout of 77a3e0e in 65 min: SIGNOFF PASS at rms_tile and rms_top; own checks pass (flat timing +20.0 / +10.1 ps) but the long run tail5968 (pending)
024,2026-12-23,both,release,70.8,0,9.8,4,0,7627.9,signoff run --release on each level of run 023: SIGNOFF PASS at both; tile mutants 96.7% / 85% and top 90% / 100% on the top testbench alone
025,2026-12-23,rms_tile,mutants,,,,,,,tile mutants on the top testbench alone (release bars): 96.7% / 85%; survivors 8 91 94 107 shown indistinguishable at the top ports (stalls begin only at slot cycles 24 to 37); tile bench catches 8 and 94; no test added
026,2026-12-23,rms_top,hand-off,,,,,,,hand-off SDC of both modes written on the routed top with resolved reference pins and read back in sta without the sign-off helper: clocks, case analysis, 13 sample ports and worst endpoints match; fails on the committed SDC (source refused) and on an altered delay
027,2026-12-23,rms_top,RTL simulation,,,,,,,slow-sink runs at 26 width classes from 5104 to 6144 pixels (16 rows): released RTL lets the sink wait at 5968 to 6080 (131 down to 1 cycle); ECO 1 (e661f90) only at 6096 (1 cycle); all bit-exact; ECO 1 long runs 21 of 21 pass
028,2026-12-23,rms_top,route,,,,,8553,,ECO 1 second attempt (2a83724: row alignment and 64-word staging): slow-sink runs at all 26 width classes give the sink no wait; 21 long and 11 short runs pass bit-exact; the ECO layout did not route (8553 to 39037 markers after the setup repair rounds)
029,2026-12-24,rms_top,views,59.0,0,13.6,2,0,,ECO 1 third attempt (a03dc1d: row alignment and 52-word staging): 26 width classes with no sink wait, 21 long and 11 short runs pass bit-exact; make rms_top_eco1 from the released routed top to GDS and views: 3688 cells added 2330 removed, 0 router markers (flow figures); cones outside the line store that read it rebuilt
030,2026-12-24,rms_top,signoff,77.0,0,13.0,,0,7811.4,sign-off of ECO 1 (d173a4f): first try failed equiv and gatesim (unpacker cones), fixed in the edit; second try passed all but levels (recorded power 50.9 mW); third try after the tile sign-off (PASS) passed 30 checks and failed record (power 96.5 mW); own checks on the ECO build all pass
031,2026-12-24,rms_top_eco1,signoff,77.0,0,13.0,,0,7811.4,release 1.1 (11264c3): make signoff from a clean checkout in 97 min; SIGNOFF PASS at rms_tile (27 checks) rms_top (29) and rms_top_eco1 (30); own checks on the ECO build all pass; slow sink at 26 width classes: release 1.0 RTL waits at 8 (5968 to 6080) and ECO 1 at none; probe of survivor 3: 31 of 32 entries caught
032,2026-12-24,rms_top_eco1,signoff --release,77.0,0,13.0,,0,7811.4,release bars on the build of run 031: SIGNOFF PASS at rms_tile rms_top and rms_top_eco1 (13 + 28 + 27 min)
033,2026-12-24,rms_top_eco1,signoff,77.0,0,13.0,,0,7811.4,make signoff of the tip 4853541 (ECO 1 hand-off target and probe after release 1.1) from a clean checkout in 103 min: SIGNOFF PASS at all three; own checks pass; databases equal run 031's; v1.0 rebuilds to the same databases; CI 12 of 12
036,2026-12-24,rms_top,bench,,,,,,,survivor 3 of the read decode: the change at map entry 0 shows from row 21 at widths of 32 pages with a pad (5968 to 6128) since entries 0 and 28 then hold pages of different macros; long run recycle5968 catches it (quad row 9); sign-off bench run recycle (quad row 0 of that frame) catches entry 10 (ECO 1 draw of mutant 3) in 3 to 5 s; running it to quad row 9 in the bench took the runs to 74 s
034,2026-12-24,rms_top,groute,65.3,0,10.0,,,,top units kept in place against optimized across their borders from the same RTL (f29bf25) without spares: +10 synthesized cells +510 placed (1.7%) +0.2 points; setup after the tree 33.5 against 40.9 ps and at global route 65.3 against 51.3 ps
035,2026-12-24,rms_top,signoff,116.9,0,10.4,,0,7222.4,release 1.2 layout on the working build: first try (58ee4bc) top FAIL ir 3.40% VDD under the lower tiles (M6 VDD strap cut to a stub there) and levels; second try (7578dc4 M6 offset 0.4) SIGNOFF PASS at rms_tile (27) and rms_top (29); drop 1.58/1.44%; own checks pass but floorplan_top (one spare flop 4.18 um outside its square); groute repair taken back (RSZ-9988)
037,2026-12-24,rms_top,views,124.4,0,10.3,,,,spare cells firm from the chain stage on (not committed): spare_place passes at both levels but the top utilization falls to 47.9% (FAIL; 40772 cells); not adopted; sign-off stopped; CI at 8572e7f 10 of 10 in 10.5 min
