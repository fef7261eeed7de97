run,stage,die_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,record
synth-1,synthesis,,-68,,,,,23048.4,,62471,6.3,First full synthesis
synth-2,synthesis,,-85,,,,,23088.1,,63124,5.5,First full synthesis
place-1,placement,270 x 168,22.6,0.0,18.8,,,25283,58.0,69177,4.3,Die size from the first synthesis
place-2,placement,277 x 173,18.6,0.0,18.7,0,,25306,54.9,69428,4.7,First placement of the full design
synth-3,synthesis,,-82,,,,,23271.5,,64191,4.5,Placement of the second RTL snapshot
place-3,placement,277 x 173,-7.2,-11.6,17.7,0,,25506,55.4,70249,3.2,Placement of the second RTL snapshot
route-1,routing,277 x 173,-1.9,-1.9,8.0,0,12,26110,56.7,,,Clock trunk and local trees
route-2,routing,277 x 173,-12.5,-21.1,7.6,0,12,26089,56.6,,,Clock trunk and local trees
route-3,routing,277 x 173,3.6,0.0,7.8,0,12,26108,56.7,,,Clock trunk and local trees
eco-1,eco,277 x 173,8.1,0.0,8.0,0,12,,,,,Clock trunk and local trees
route-4,routing,277 x 173,11.9,0.0,5.2,0,12,25962,56.4,,,Clock trunk and local trees
cts-5,cts,277 x 173,4.7,0.0,5.4,,,25854,56.1,73466,4.1,First routed layout
route-5,routing,277 x 173,37.8,0.0,5.2,0,12,25975,56.4,74670,4.5,First routed layout
eco-5,eco,277 x 173,37.8,0.0,5.2,0,12,25975,56.4,74670,4.5,First routed layout
finish-5,finish,277 x 173,37.7,0.0,5.2,0,24,25975,56.4,74670,4.5,First routed layout
finish-gap,finish,277 x 173,18.9,0.0,7.8,0,0,26035,56.5,,,First routed layout
trial-outline,finish,265 x 166,17.1,0.0,2.6,0,0,26040,61.8,,,Outline for 62% utilization
route-6,finish,265 x 166,17.1,0.0,2.6,0,0,26040,61.8,,5.7,Outline for 62% utilization
route-7,routing,265 x 166,13.3,0.0,4.0,0,0,,,,,Hold margin and insertion
eco-7,eco,265 x 166,13.2,0.0,9.0,0,0,,,,,Hold margin and insertion
signoff-timing-7,signoff timing,265 x 166,12.9,0.0,8.9,0,0,26000,61.7,,6.7,Hold margin and insertion
release-1.0,signoff,265 x 166,12.9,0.0,8.9,0,0,26000,61.7,63968,6.7,Release 1.0
eco1-change,eco change,265 x 166,-320.6,-8364.9,22.2,0,0,,,,,Lane gate hold as a functional ECO
eco1-repair,eco repair,265 x 166,12.6,0.0,10.3,0,0,,,,,Lane gate hold as a functional ECO
eco1-signoff,signoff,265 x 166,10.1,0.0,9.9,0,0,26058,61.8,64101,,Lane gate hold as a functional ECO
eco2-power,eco power,265 x 166,9.4,0.0,10.3,0,0,26053,61.8,64101,2.4,Power recovery of release 1.2
eco2-signoff,signoff,265 x 166,10.3,0.0,9.9,0,0,26053,61.8,64101,2.4,Power recovery of release 1.2
rev2-place,placement,265 x 166,15.7,0.0,17.6,,,25510,60.5,,3.1,Revision 2 layout
rev2-cts,cts,265 x 166,19.8,0.0,5.0,,,25879,,,,Revision 2 layout
rev2-route,routing,265 x 166,2.5,0.0,4.9,0,0,,,,,Revision 2 layout
rev2-eco,eco,265 x 166,8.4,0.0,10.5,0,0,,,,,Revision 2 layout
rev2-finish,finish,265 x 166,15.2,0.0,11.7,0,0,26056,61.8,,1.7,Revision 2 layout
rev2-signoff,signoff,265 x 166,8.9,0.0,11.4,0,0,26056,61.8,64452,1.7,Revision 2 layout
grade-trial-synth,synthesis,,,,,,,,,64756,,Speed grade trial
grade-trial-place,placement,265 x 166,-0.9,,,,,,,,,Speed grade trial
grade-trial-tree,cts,265 x 166,-2.8,-16.3,19.8,,,,,,,Speed grade trial
grade-lead-finish,finish,265 x 166,5.0,0.0,8.8,0,0,26264,62.3,,,Speed grade trial
grade-lead-signoff,signoff,265 x 166,2.6,0.0,10.0,,,,,,,Speed grade trial
grade-tree,cts,265 x 166,-7.6,-14.0,16.0,,,,,,,Speed grade layout
grade-route,routing,265 x 166,7.8,0.0,10.2,0,0,,,,,Speed grade layout
grade-finish,finish,265 x 166,13.4,0.0,10.2,0,0,26306,62.4,,2.8,Speed grade layout
grade-signoff,signoff,265 x 166,14.9,0.0,10.2,0,0,,61.2,66010,2.8,Speed grade layout
grade-release,signoff,265 x 166,14.9,0.0,10.2,0,0,,61.2,66010,2.8,Release 3.0 sign-off
grade-release-42b88d5,signoff,265 x 166,14.9,0.0,10.2,0,0,,61.2,66010,2.8,Release 3.0 sign-off
rel31-synth,synthesis,,,,,,,,,67190,,Release 3.1
rel31-first-tree,cts,265 x 166,-12.2,-28.8,23.9,,,,,,,Release 3.1
rel31-first-route,routing,265 x 166,-4.1,-18.7,21.5,0,0,,,,,Release 3.1
rel31-first-finish,finish,265 x 166,3.2,0.0,10.5,0,0,26467,62.8,,,Release 3.1
rel31-tree,cts,265 x 166,-21.9,-55.3,21.0,,,,,,,Release 3.1
rel31-diameter-trial-route,routing,265 x 166,-13.5,-178.1,19.2,,,,,,,Release 3.1
rel31-route,routing,265 x 166,16.4,0.0,21.9,0,0,,,,,Release 3.1
rel31-finish,finish,265 x 166,16.4,0.0,9.9,0,0,26436,62.7,,2.9,Release 3.1
rel31-signoff,signoff,265 x 166,17.4,0.0,10.1,0,0,,,67166,2.9,Release 3.1
rel32-tree,cts,265 x 166,-2.1,-2.1,25.1,,,,,,,Release 3.2
rel32-route,routing,265 x 166,7.3,0.0,23.3,0,0,,,,,Release 3.2
rel32-finish,finish,265 x 166,14.9,0.0,10.5,0,0,26472,62.8,,2.7,Release 3.2
rel32-signoff,signoff,265 x 166,13.7,0.0,10.4,0,0,,,67064,2.7,Release 3.2
