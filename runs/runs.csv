date,commit,stage,lanes,synth_cells,placed_cells,wns_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,utilization_pct,record
2026-12-23,907c27f,synthesis,8,184898,,,,,,,,2026-12-23-first-synthesis.rst
2026-12-23,907c27f,placement,8,186696,216892,-385,-105225,18.6,3433,,67.8,2026-12-23-first-synthesis.rst
2026-12-23,497da01,placement,7,115491,137599,-352.1,-22837.8,16.4,103,,67.4,2026-12-23-placement-lanes7.rst
2026-12-23,89c000e,placement,7,121730,146661,-228.4,-15857.0,20.1,1224,,67.4,2026-12-23-placement-timing.rst
2026-12-23,b1209cf,route,7,121730,148129,-275.6,-19267.4,5.0,36,0,69.7,2026-12-23-first-routed-layout.rst
2026-12-23,918a1b3,route,7,125560,150734,-306.6,-16310.9,-9.1,5,0,69.7,2026-12-23-first-routed-layout.rst
2026-12-23,918a1b3,signoff,7,125516,,-4884.0,,-532.6,,4971,69.7,2026-12-23-first-signoff.rst
2026-12-23,4babcee,route,7,125560,151511,-303.5,-13820.4,-10.3,14,0,69.6,2026-12-23-first-routed-layout.rst
2026-12-23,713d9ef,placement,7,125560,151109,-35.9,-221.3,13.4,4,,67.4,2026-12-23-placement-repair.rst
2026-12-23,713d9ef,route,7,125560,176232,-15.1,-17.4,,85,0,69.4,2026-12-23-placement-repair.rst
2026-12-24,2d79cf9,route,7,125560,175435,6.1,0.0,10.8,50,0,69.4,2026-12-24-integrated-layout.rst
2026-12-24,2d79cf9,signoff,7,125516,,4.8,,1.7,,0,69.4,2026-12-24-integrated-layout.rst
2026-12-24,fd3f3fa,placement,7,125560,148803,23.2,0.0,13.1,1,,67.4,2026-12-24-integrated-layout.rst
2026-12-24,fd3f3fa,route,7,125560,176168,8.0,0.0,10.5,4,0,69.8,2026-12-24-integrated-layout.rst
2026-12-24,fd3f3fa,signoff,7,125516,,3.1,,4.6,,0,69.8,2026-12-24-integrated-layout.rst
2026-12-24,44ea265,route,7,125560,176170,6.3,0.0,10.6,4,0,69.8,2026-12-24-integrated-layout.rst
2026-12-24,44ea265,signoff,7,125516,,3.1,,4.6,,0,69.8,2026-12-24-integrated-layout.rst
2026-12-24,080da86,route,7,131509,156138,6.4,0.0,11.6,14,0,70.2,2026-12-24-hold-cells.rst
2026-12-24,320d340,route,7,131509,156138,5.3,0.0,10.9,18,0,70.1,2026-12-24-release.rst
2026-12-24,320d340,signoff,7,131465,,3.3,,9.7,,0,70.1,2026-12-24-release.rst
2026-12-24,698a83c,route,7,131509,156138,6.4,0.0,10.8,22,0,69.7,2026-12-24-hold-cells.rst
2026-12-25,9b8bda1,route,7,131509,156138,5.5,0.0,10.5,15,0,69.7,2026-12-25-release-1.1.rst
2026-12-25,9b8bda1,signoff,7,131465,,13.6,,10.0,,0,69.7,2026-12-25-release-1.1.rst
2026-12-25,1b8b163,route,7,131509,156138,6.1,0.0,10.7,10,0,69.6,2026-12-25-release-1.2.rst
2026-12-25,1b8b163,signoff,7,131465,,8.3,,10.2,,0,69.6,2026-12-25-release-1.2.rst
2026-12-25,25dc9e8,route,7,131509,156138,11.5,0.0,11.1,13,0,69.7,2026-12-25-release-1.2.rst
2026-12-25,25dc9e8,signoff,7,131465,,14.2,,10.9,,0,69.7,2026-12-25-release-1.2.rst
2026-12-25,022c68a,route,7,131509,156138,9.9,0.0,10.9,18,0,69.5,2026-12-25-release-1.3.rst
2026-12-25,6639159,route,7,131509,156138,9.9,0.0,10.9,18,0,69.5,2026-12-25-release-1.3.rst
2026-12-25,6639159,signoff,7,131465,,5.6,,10.2,,0,69.5,2026-12-25-release-1.3.rst
2026-12-26,252e128,placement,7,131907,157599,-14.1,-74.9,15.8,13,,68.7,2026-12-26-port-faults.rst
2026-12-26,252e128+fed40a2,placement,7,131907,158116,12.0,0.0,18.9,10,,68.8,2026-12-26-port-faults.rst
2026-12-26,fed40a2,route,7,132601,159148,8.4,,10.3,,0,70.1,2026-12-26-port-faults.rst
2026-12-26,6e5a42b,placement,7,132601,159721,-14.7,-18.7,16.0,30,,68.9,2026-12-26-release-1.4.rst
2026-12-26,6e5a42b,route,7,132601,159721,22.1,0.0,10.4,61,0,70.0,2026-12-26-release-1.4.rst
2026-12-26,4a51022,signoff,7,132557,,25.5,,10.2,,0,70.0,2026-12-26-release-1.4.rst
2026-12-26,db593e6,placement,7,,158665,-4.2,-4.2,18.8,9,,68.9,2026-12-26-powerup-response.rst
2026-12-26,db593e6,route,7,,158665,4.6,0.0,10.8,21,0,70.0,2026-12-26-powerup-response.rst
2026-12-26,184301b,route,7,,,17.5,0.0,,25,0,70.1,2026-12-26-powerup-response.rst
2026-12-26,540660f,placement,7,131969,157941,2.6,0.0,16.1,27,,68.9,2026-12-26-powerup-response.rst
2026-12-26,8ac70cb,route,7,131969,157941,8.4,0.0,10.8,26,0,70.0,2026-12-26-release-1.5.rst
2026-12-26,8ac70cb,signoff,7,131925,,22.1,,8.2,,0,70.0,2026-12-26-release-1.5.rst
2026-12-26,983e2af,route,7,131969,157941,7.9,0.0,10.9,2,0,70.0,2026-12-26-release-1.6.rst
2026-12-26,983e2af,signoff,7,131925,,12.2,,-2.4,,0,70.0,2026-12-26-release-1.6.rst
2026-12-26,54cd3d2,route,7,131969,157941,9.4,0.0,10.9,2,0,70.0,2026-12-26-release-1.6.rst
2026-12-26,54cd3d2,signoff,7,131925,,14.1,,9.1,,0,70.0,2026-12-26-release-1.6.rst
