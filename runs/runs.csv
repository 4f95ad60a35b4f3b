run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-01,global placement (stopped by its checks),,,,,,,
place-02,placement,-250.8,-58090.5,2.0,,,8418.6,63130
place-03,placement,-171.9,-44377.3,9.4,,,8610.4,64630
place-04,placement,-118.4,-23280.3,11.1,0.0997,,8485.1,64701
place-05,placement,-123.3,-27686.4,9.8,0.0993,,8478.0,64732
place-06,placement,-174.7,-40101.5,5.8,0.0999,,7498.8,58720
route-01,GDS,-16.1,-75.3,15.2,67,0,7613.0,59015
place-07,placement,64.8,0.0,10.0,,,7503.0,57586
place-08,placement,35.0,0.0,7.2,0.0986,,,
route-02,sign-off (failed),37.0,0.0,4.7,87,0,7812.2,60582
route-03,sign-off (open),36.7,0.0,13.0,,0,7843.9,61074
route-04,sign-off (power ir slack),23.6,0.0,14.2,108,0,7841.6,60747
route-05,sign-off (open),23.6,0.0,14.2,108,0,7841.6,60747
handoff-01,hand-off views read back,,,,,,,
release-01,release run (failed on mutants),23.6,0.0,14.2,108,0,7841.6,60747
route-06,sign-off (open),32.6,0.0,12.7,150,0,7987.2,62074
grid-01,eleven layouts compared at routing,,,,,,,
mutants-01,mutant check at patience 30,,,,,,,
handoff-02,hand-off views traced and read back,,,,,,,
route-07,sign-off (open),32.6,0.0,12.7,150,0,7987.2,62074
release-02,release run (failed on mutants),32.6,0.0,12.7,150,0,7987.2,62074
mutants-02,mutant check at version 1.6d and own proofs of the survivors,,,,,,,
eco-01,metal-only ECO of 1.2 with partial sign-off runs,32.6,0.0,11.8,,0,7987.2,62074
route-08,sign-off of the 1.1 layout and of the ECO (both open),32.6,0.0,11.8,,0,7987.2,62074
handoff-03,shift SDC traced; hand-off views of 1.2 read back,,,,,,,
release-03,release runs of both configurations (failed on mutants),32.6,0.0,11.8,,0,7987.2,62074
wide-01,global route of ifq_wide (row at 17.28 um),14.1,0.0,20.0,1135,,7955.9,
wide-02,sign-off of ifq_wide (row at a quarter height; mutants and record failed),20.0,0.0,14.6,315,0,7971.5,62840
wide-03a,global route of ifq_wide (row at 28.08 um),16.4,0.0,20.0,260,,7962.4,
wide-03b,global route of ifq_wide (density 0.668),14.4,0.0,20.0,280,,7960.4,
wide-03c,global route of ifq_wide (macro M6 straps halved),13.6,0.0,20.0,295,,7966.9,
wide-03d,global route of ifq_wide (channels of 18.36 um),14.7,0.0,20.0,376,,8005.8,
handoff-04,hand-off views of ifq_wide read back,,,,,,,
route-09,make signoff of 1.3 (three levels open on mutants; figures of ifq_wide),20.0,0.0,14.6,315,0,7971.5,62840
release-04,release run of ifq_wide (failed on mutants),20.0,0.0,14.6,315,0,7971.5,62840
grade-01,global route of ifq_900 (base settings; synthesis at 1111 ps),-76.6,,,107,,,
grade-02a,global route of ifq_900 (synthesis at maximum effort),-93.2,,,160,,,
grade-02b,global route of ifq_900 (synthesis against 1000 ps),-30.9,,,129,,,
grade-02c,global route of ifq_900 (synthesis against 900 ps),-42.8,,,171,,,
grade-03a,global route of ifq_900 (layout at high effort and price 20; synthesis at 1111 ps),-42.3,,20.0,112,,,
grade-03b,global route of ifq_900 (synthesis against 1000 ps; layout at high effort and price 20),-10.5,,,145,,8072.4,
grade-03c,global route of ifq_900 (as grade-03b; tree skew bound 70 ps),-8.9,,,110,,,
grade-03d,global route of ifq_900 (as grade-03b; highest effort),-9.6,,,128,,,
grade-04a,global route of ifq_900 (room registers clocked late),-1.8,,,129,,8044.7,
grade-04b,final layout of ifq_900 (dead counts behind BUFx2; clock limits fail),1.0,,,118,,,
grade-04,final layout of ifq_900 (dead counts behind the leaf buffer),13.7,0.0,13.3,106,0,8037.0,60702
grade-05,sign-off of ifq_900 (failed on record; mutants open),13.7,0.0,13.3,106,0,8037.0,60702
handoff-05,hand-off views of ifq_900 read back,,,,,,,
route-10,make signoff of 1.4 (four levels open on mutants; figures of ifq_900),13.7,0.0,13.3,106,0,8037.0,60702
release-05,release run of ifq_900 (failed on mutants),13.7,0.0,13.3,106,0,8037.0,60702
masters-01,rebuild of the four released layouts (final DEFs equal route-10's),,,,,,,
deep-01,detailed routing of ifq_deep (370 violations left),8.0,0.0,20.0,248,370,8580.9,65913
deep-02a,detailed routing of ifq_deep with the row at phase 0.096 um,15.0,0.0,15.4,115,0,8514.3,65285
deep-02b,detailed routing of ifq_deep with the row at phase 0 (kept),21.2,0.0,17.1,105,0,8565.1,65750
deep-03,first sign-off run of ifq_deep (bench runs and the fetch_valid port buffer failed; ended by lack of memory in the clock checks),,,,105,0,8565.1,65750
deep-04,sign-off of ifq_deep on a clean checkout (SIGNOFF PASS; no area goal yet),27.2,0.0,15.1,98,0,8575.5,65940
handoff-06,hand-off views of ifq_deep read back (models optimistic on 28 fetch setup arcs),,,,,,,
deep-05,sign-off of ifq_deep with its area goal on a clean checkout (SIGNOFF PASS),27.2,0.0,15.1,98,0,8575.5,65940
mend-01,first layouts of the mended sources in scratch folders (base; slack of ifq_wide and ifq_deep not read),26.1,0.0,13.8,127,0,,
mend-02,make signoff of the mended sources (four levels SIGNOFF PASS; figures of the base),26.1,0.0,13.8,127,0,8440.1,65105
mend-02-900,make signoff of the mended sources (ifq_900),11.8,0.0,9.9,184,0,8610.7,65351
mend-02-wide,make signoff of the mended sources (ifq_wide),28.6,0.0,13.0,501,0,8456.5,65819
mend-02-deep,make signoff of the mended sources (ifq_deep),21.2,0.0,17.8,198,0,9543.9,72702
mend-03,make signoff with the ring's mend (four levels SIGNOFF PASS; figures of the base),17.1,0.0,15.7,99,0,8466.1,65584
mend-03-900,make signoff with the ring's mend (ifq_900),14.7,0.0,14.8,171,0,8633.7,65659
mend-03-wide,make signoff with the ring's mend (ifq_wide),22.6,0.0,14.2,685,0,8519.6,66818
mend-03-deep,make signoff with the ring's mend (ifq_deep),14.7,0.0,15.8,119,0,9459.6,71834
