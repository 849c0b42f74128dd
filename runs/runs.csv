038,2026-12-24,rms_top,signoff,61.3,0,9.3,,0,7611.7,spare islands clear of the fences (stream port fences end two rows lower) and firm from the chain stage (396abcf) on the working build: groute repair kept (7654 buffers; no RSZ-9988); top utilization 52.2% (49.6% in 035); floorplan check passes at both levels (62 islands; 0.13 um out at most; reach 22.0 um); SIGNOFF PASS rms_tile (+31.0/+10.8 ps) and rms_top (29); own checks all pass with 26 width classes =
