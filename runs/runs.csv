run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
first synthesis,synthesis,-229,,,,,23021,first-synthesis.rst
first placement,placement,-194.8,-18890,-6.5,0.099,,25349,first-placement.rst
placement after the RTL change,placement,-41.5,-241.8,-4.2,0.099,,25044,first-placement.rst
placement with setup repair,placement,41.5,0,,,,25020,first-placement.rst
stitched design in the keep-out,global placement,,,,0.099,,,keepout-legalization.rst
early sign-off of the constraints,global placement,,,,,,,early-signoff.rst
placement at this RTL,placement,37.7,0,-5.8,0.099,,25015,
clock tree at this RTL,clock tree,,,,,,,clock-tree.rst
global route at this RTL,global route,,,,0,,,routing.rst
detailed route at this RTL,detailed route,11.7,0,10.5,0,0,,routing.rst
synthesis with N_FILTER 16,synthesis,,,,,,,first-synthesis.rst
layout sign-off check of the routed design,detailed route,-1.6,-2.0,2.3,0,0,,layout-signoff.rst
clock trees with lane delays and memory clock buffers,clock tree,12.1,0,9.8,,,24776,clock-tree.rst
global route of that run,global route,12.2,0,9.9,0,,24997,routing.rst
detailed route of that run,detailed route,15.5,0,10.0,0,0,24997,routing.rst
layout sign-off with 15 ps of setup margin,detailed route,29.0,0,-1.5,0,0,,signoff-parasitics.rst
layout sign-off with memory clock buffers,detailed route,16.7,0,0.6,0,0,,signoff-parasitics.rst
whole sign-off of the layout of e499605,sign-off,16.7,,0.6,,0,,signoff-whole.rst
detailed route with queued writes first (02e54a0),detailed route,32.0,0,9.8,0,0,24985,line-rate.rst
ECO on that routed database,eco,32.3,0,21.2,0,0,25232,signoff-whole.rst
whole sign-off of the layout of 02e54a0,sign-off,36.1,,4.9,,0,,signoff-whole.rst
whole sign-off of the layout of b60947e,sign-off,38.9,,12.7,,0,25232,signoff-whole.rst
placement of a first draft of the window change (scratch flow),placement,26.4,0,-4.0,,,25723,window-release.rst
ECO of the release layout (f3a9066),eco,30.1,0,20.1,0,0,26778,release-1.0.rst
whole sign-off of the release layout (f3a9066),sign-off,28.7,,8.8,,0,26778,release-1.0.rst
release bars on the release layout (f3a9066),sign-off,28.7,,8.8,,0,26778,release-1.0.rst
data-flow placement P1 at global placement,placement,,,,0.099,,,placement-1.1.rst
data-flow placement P1 after the ECO (hold margin 20 ps),eco,4.5,0,19.4,0,0,26778,placement-1.1.rst
data-flow placement P1 after the ECO (hold margin 10 ps),eco,4.5,0,12.4,0,0,26586,placement-1.1.rst
slot assembly registers gated by word (P7) after the ECO,eco,33.9,0,12.6,0,0,26679,release-1.1.rst
spare cells and leakage recovery (P8) after the recovery,recover,8.8,0,12.0,0,0,26795,release-1.1.rst
whole sign-off of release 1.1 (4f68a7c),sign-off,17.6,,7.6,,0,26766,release-1.1.rst
release bars on the release 1.1 layout (4f68a7c),sign-off,17.6,,7.6,,0,26766,release-1.1.rst
release 1.2 try 1: pause as XNOR into the grant (routing stage alone),eco,-188.1,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 2: pause in a spare flop beside head (routing stage alone),eco,-140.8,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 3: pause in head_jumped; a flag flop per source (routing stage alone),eco,-140.1,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 4: spare term from the in-window register (routing stage alone),eco,-20.5,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 5: source bits from their buffered copies (routing stage alone),eco,9.7,0,,,0,26766,metal-eco-1.2.rst
release 1.2 try 6: source decode from a late net (make eco-layout),eco,-355.9,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 7: source bits from INVx1 copies (make eco-layout),eco,-272.5,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 8: lane A's source decode loaded (make eco-layout),eco,-17.4,,,,0,26766,metal-eco-1.2.rst
release 1.2 try 9: copy of source bit 1 in a spare flop (make eco-layout),eco,9.1,0,12.3,,0,26766,metal-eco-1.2.rst
whole sign-off of release 1.2 (f723127),sign-off,17.8,,8.1,,0,26766,release-1.2.rst
release bars on the release 1.2 layout (f723127),sign-off,17.8,,8.1,,0,26766,release-1.2.rst
release 2.0 first trial at 853.333 ps (release 1.1 flow),placement,-156.8,-63985,-3.4,,,,speed-grade-2.0.rst
release 2.0 synthesis -effort high,placement,-135.7,-44262,-2.6,,,,speed-grade-2.0.rst
release 2.0 synthesis -goal speed,placement,-108.0,-22749,-3.2,,,,speed-grade-2.0.rst
release 2.0 synthesis -goal speed -effort high,placement,-116.8,-27748,-4.1,,,,speed-grade-2.0.rst
release 2.0 synthesis -goal speed -effort max,placement,5.0,0,-4.0,,,,speed-grade-2.0.rst
release 2.0 synthesis for speed at highest effort (make final),recover,-1.0,-2.1,11.6,,,26793,speed-grade-2.0.rst
release 2.0 placement repair to 20 ps,route,-1.0,-1.0,,,,,speed-grade-2.0.rst
release 2.0 tree builder's skew bound 20 ps,route,-25.8,-1111.3,,,,,speed-grade-2.0.rst
release 2.0 host_if enables restructured,placement,-28.2,-317.3,-2.1,,,,speed-grade-2.0.rst
release 2.0 host_if and ECO repair to 10 ps,recover,0.5,0,12.3,,,,speed-grade-2.0.rst
release 2.0 replay wait (first form; 7 threads),recover,9.9,0,12.2,,,,speed-grade-2.0.rst
release 2.0 replay wait as reviewed (8 threads),recover,-0.3,-0.3,12.1,,,,speed-grade-2.0.rst
release 2.0 SLVT clock gate cell,recover,-2.9,-2.9,12.0,,,,speed-grade-2.0.rst
release 2.0 ECO repairs setup again after hold,recover,4.1,0,12.0,,,,speed-grade-2.0.rst
release 2.1 mends at placement (before the reassembly change),placement,-43.5,-468.9,-3.5,,,,release-2.1.rst
release 2.1 first layout (layout tool's extraction),recover,10.0,0,12.4,,,,release-2.1.rst
sign-off slack of the first layout of release 2.1,sign-off,-13.2,,-1.1,,,,release-2.1.rst
release 2.1 open-tool extraction and lanes from their flops in shift,recover,9.9,0,12.4,,,,release-2.1.rst
sign-off slack of that layout,sign-off,10.5,,0.0,,,,release-2.1.rst
release 2.1 lane delay cells 8 ps behind the clock (38a2221),recover,10.1,0,12.1,,,26883,release-2.1.rst
sign-off slack of that layout,sign-off,10.5,,7.3,,,26883,release-2.1.rst
release 2.1 lanes from the mean arrival in shift again (cccea27),recover,10.3,0,12.2,,,26876,release-2.1.rst
whole sign-off of release 2.1 (cccea27),sign-off,10.4,,6.3,,0,26876,release-2.1.rst
