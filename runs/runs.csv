run,stage,die_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,record
synth-1,synthesis,,-68,,,,,23048.4,,62471,6.3,First full synthesis
synth-2,synthesis,,-85,,,,,23088.1,,63124,5.5,First full synthesis
place-1,placement,270 x 168,22.6,0.0,18.8,,,25283,58.0,69177,4.3,Die size from the first synthesis
place-2,placement,277 x 173,18.6,0.0,18.7,0,,25306,54.9,69428,4.7,First placement of the full design
synth-3,synthesis,,-82,,,,,23271.5,,64191,4.5,Placement of the second RTL snapshot
place-3,placement,277 x 173,-7.2,-11.6,17.7,0,,25506,55.4,70249,3.2,Placement of the second RTL snapshot
