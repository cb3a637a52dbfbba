run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-w8,2026-12-23,52ccf47,synthesis,-0.060,,,,,10801,67571,KEYS_PER_CYCLE=8; synthesis estimate with layout wires
synth-w4,2026-12-23,52ccf47,synthesis,-0.048,,,,,10371,64082,KEYS_PER_CYCLE=4 chosen (nearer 50000)
place-w4,2026-12-23,52ccf47,placement,0.0446,0.0,,,,12100,70745,scan swapped and stitched; ideal clocks at SS; utilization 46.0 at floorplan
