date,commit,stage,lanes,synth_cells,placed_cells,wns_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,utilization_pct,record
2026-12-23,907c27f,synthesis,8,184898,,,,,,,,2026-12-23-first-synthesis.rst
2026-12-23,907c27f,placement,8,186696,216892,-385,-105225,18.6,3433,,67.8,2026-12-23-first-synthesis.rst
2026-12-23,497da01,placement,7,115491,137599,-352.1,-22837.8,16.4,103,,67.4,2026-12-23-placement-lanes7.rst
2026-12-23,89c000e,placement,7,121730,146661,-228.4,-15857.0,20.1,1224,,67.4,2026-12-23-placement-timing.rst
