run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
stub-grid,stub,floorplan (grid failed),,,,,,
stub-place,stub,place,,,,,,
first-place,live,place,-63.8,-11837.1,-5.3,,,13310
place-medium,b224c0e7,place,-82.3,-13427.6,0.6,,,13603
place-margin,b224c0e7,place,-96.7,-16452.6,-1.6,,,13506
place-nofa,b224c0e7,place,-87.2,-15192.4,-0.1,,,14223
place-effhigh,b224c0e7,place,-148.4,-36352.2,17.0,,,13245
place-repair,b224c0e7,place,-12.3,-116.4,0.6,,,13342
cts-scan-free,b224c0e7,cts,-51.2,-3207.3,5.0,,,
route-329785b7,329785b7,place,18.5,0.0,2.5,,,12060
route-329785b7,329785b7,cts,9.2,0.0,10.0,,,
route-329785b7,329785b7,global route,10.4,0.0,10.0,48,,
ci-368e3536,368e3536,place,24.9,0.0,-4.6,,,12594
ci-368e3536,368e3536,cts,14.7,0.0,6.5,,,
ci-368e3536,368e3536,global route,12.1,0.0,9.3,36,,
grt-density55,pre-e0adc234,global route,13.8,0.0,10.1,58,,
grt-density50-reserve,pre-e0adc234,global route,10.9,0.0,10.0,0,,
route-v8-cuts,pre-e0adc234,detailed route,,,,0,6566,
route-e0adc234,e0adc234,detailed route,13.5,0.0,10.0,0,0,
signoff1-e0adc234,e0adc234,final,13.5,0.0,10.0,0,783,13222
grt-e0adc234,e0adc234,global route,15.3,0.0,10.2,1,,
final-e0adc234,e0adc234,final,23.5,0.0,8.7,0,0,13282
signoff2-e0adc234,e0adc234,sign-off,35.1,,8.7,,0,13282
final-f2e0bcc3,f2e0bcc3,final,23.5,0.0,8.7,0,0,13282
freeze-3970d06,3970d06,final,14.2,0.0,8.0,0,0,13762
signoff-3970d06,3970d06,sign-off,22.5,,8.9,,0,13762
signoff-c9bb0b8,c9bb0b8,sign-off,22.5,,8.9,,0,13762
equiv-28b0d3db,28b0d3db,equivalence,,,,,,
function-28b0d3db,28b0d3db,function,,,,,,
layout-edfec73,edfec73,final,17.0,0.0,7.1,2,0,13900
signoff-61bec63,61bec63,sign-off,23.0,,7.6,,0,13900
release-84d18f1,84d18f1,release sign-off,23.0,,7.6,,0,13900
timing-754913a,754913a,timing on the 1.0 layout,23.0,,7.6,,,13900
release-853a311,853a311,release sign-off,23.0,,7.6,,0,13900
ir-base,32c7917,power and drop on the 1.0 layout,,,,,,13900
gated-oldgrid,ba4f44f,gated RTL on the old grid,22.0,,6.4,,0,13912
grid-final,32c7917,1.0 netlist on the grid of 7a2eb9a,26.4,,9.1,,0,
signoff-e1609d2,e1609d2,sign-off record,21.0,,7.0,,0,13893
release-78b5381,78b5381,release sign-off (read-back failed on the check),21.0,,7.0,,0,13893
release-8279038,8279038,release sign-off and views read back,21.0,,7.0,,0,13893
slack-8279038,8279038,sign-off slack and clocks of the release 1.1 layout in both modes,21.0,,7.0,,,
spares-d5c6a7c,d5c6a7c,final with 74 spare islands (layout's own report),17.2,0.0,6.1,,0,
eco-first-de5efd7,de5efd7,metal-only rehearsal first mapping (layout's own report),-24.4,-24.4,6.1,,0,
eco-2acfe27,2acfe27,metal-only rehearsal second mapping (layout's own report),2.9,0.0,6.1,,0,
eco-2acfe27,2acfe27,metal-only rehearsal sign-off (all but the record passed),13.6,,4.6,,0,13884
signoff-e11b718,e11b718,sign-off record of the release 1.2 layout,21.6,,5.1,,0,13884
release-3a26ef7,3a26ef7,release sign-off with the rehearsal signed off and views read back,21.6,,5.1,,0,13884
place3-first,e98eaec,derivative placement (floorplan check failed on the missing chain list),,,,,,
grt3-stock,e98eaec,derivative global route with the two-lane clock tree (clk 362.0 ps),3.4,0.0,10.0,,,
grt3-slvt,e98eaec,derivative global route with SLVT clock buffers on 4 threads (clk 294.7 ps),7.3,0.0,9.7,,,
grt3-banks,e98eaec,derivative global route with clock gates at their banks (clk 308.4 ps),11.2,0.0,10.0,,,
final3-e98eaec,e98eaec,derivative final (layout's own report),12.8,0.0,3.6,,0,
signoff3-68d28a3,68d28a3,derivative sign-off record (goals failed: drop 1.76% and the open interval),23.0,,3.1,,0,17588
ir3-bcf1d61,bcf1d61,derivative power and drop with the east banks on the straps (0.85% and 1.25%),,,,,,
final3-c4be95d,c4be95d,derivative final with the east banks on the straps (layout's own report),12.7,0.0,6.2,,0,
signoff-a4f321e,a4f321e,two-lane sign-off record with the shared settings and the two-level testbench,21.6,,5.1,,0,13884
signoff3-c4be95d,c4be95d,derivative sign-off record (SIGNOFF OPEN: the update interval),21.2,,6.7,,0,17636
own3-c4be95d,c4be95d,derivative own checks and views read back,,,,,,
ci-c4be95d,c4be95d,CI on a clean clone (10 passed in 20.6 minutes),,,,,,
release-d9e5825,d9e5825,release 1.3: two-lane release sign-off (SIGNOFF PASS) with the rehearsal signed off and views read back,21.6,,5.1,,0,13884
release-d9e5825,d9e5825,release 1.3: derivative release sign-off (SIGNOFF FAIL on the open update interval) and views read back,21.2,,6.7,,0,17636
ci-2e691a9,2e691a9,CI on a clean clone after the release run (10 passed in 27.4 minutes),,,,,,
unit3-f6e0319,f6e0319,datapath unit testbench at three lanes (longest update P + 310 against P + 324),,,,,,
synth3-f6e0319,f6e0319,derivative synthesis with the folded load (107159 cells; estimate misses the clock by 28 ps),-28.0,,,,,
final3-f6e0319,f6e0319,derivative final on the new outline (layout's own report),9.2,0.0,6.4,91,0,
signoff3-f6e0319,f6e0319,derivative sign-off record (goals failed: drop 2.01% and standard cells 20.625 mW),14.1,,6.2,,0,19098
synth3-d8ff839,d8ff839,derivative synthesis of the gated RTL (106903 cells; estimate misses the clock by 8 ps),-8.0,,,,,
final3-b1b9160,b1b9160,derivative final with the dictionary on the straps (layout's own report),12.6,0.0,5.5,44,0,
ir3-b1b9160,b1b9160,derivative power and drop (19.857 mW standard cells; 0.85% and 0.77%),,,,,,
signoff3-b1b9160,b1b9160,derivative sign-off record (SIGNOFF PASS),20.3,,5.7,,0,19236
own3-b1b9160,b1b9160,derivative own checks and views of the recording layout,,,,,,
ci-1c72a9e,1c72a9e,CI on a clean clone with the levels side by side (11 passed in 14.5 minutes),,,,,,
layout-06f8516,06f8516,both levels laid out with the readies on the first synchronizer stages (derivative's crossing check failed; not signed off),,,,,,
final-8d529ef,8d529ef,two-lane final of the repaired ports (layout's own report),16.9,0.0,8.9,,0,
final3-8d529ef,8d529ef,derivative final of the repaired ports (layout's own report),9.0,0.0,6.8,,0,
signoff-007b90a,007b90a,two-lane sign-off record of the repaired ports (SIGNOFF PASS),22.7,,7.6,,0,13927.7
own-007b90a,007b90a,two-lane own checks and refusal of the metal-only stage,,,,,,
ci-007b90a,007b90a,CI on a clean clone beside a sign-off run (11 passed in 23.4 minutes),,,,,,
signoff3-918ae95,918ae95,derivative sign-off record of the repaired ports (SIGNOFF PASS),17.7,,6.6,,0,19113.3
own3-918ae95,918ae95,derivative own checks and refusal of the metal-only stage,,,,,,
ci-42cfd85,42cfd85,CI on a clean clone alone on a fresh machine (11 passed in 6 min 39 s),,,,,,
rebuild-4ae65fe,4ae65fe,two-lane rebuild from a clean clone (SIGNOFF PASS; record 18 of 18),22.7,,7.6,,0,13927.7
rebuild3-4ae65fe,4ae65fe,derivative rebuild from a clean clone (SIGNOFF PASS; record 18 of 18),17.7,,6.6,,0,19113.3
check-dcf2aeb,dcf2aeb,two-lane placement with the old scan rule under the new floorplan check (5 synchronizer flops on the chains; check failed),,,,,,
final-d88ba17,d88ba17,two-lane final with the synchronizers off the chains (layout's own report),7.6,0.0,5.1,,0,
final3-d88ba17,d88ba17,derivative final with the synchronizers off the chains (layout's own report),9.0,0.0,7.6,,0,
signoff-708b408,708b408,two-lane sign-off record of the layout of d88ba17 (SIGNOFF PASS),11.8,,5.4,,0,14085.7
own-708b408,708b408,two-lane own checks and refusal of the metal-only stage,,,,,,
signoff3-eefd157,eefd157,derivative sign-off record of the layout of d88ba17 (SIGNOFF PASS),14.6,,7.9,,0,19268.4
own3-eefd157,eefd157,derivative own checks (metal-only refusal failed on a missing instance until 7da6d00),,,,,,
slack-dcf2aeb,dcf2aeb,slack-only sign-off of a rebuild of the layout of 8d529ef (shift setup at SS +490.0 ps),22.7,,7.6,,0,
ci-5fa7182,5fa7182,CI on a clean clone alone (11 passed in 447 s),,,,,,
