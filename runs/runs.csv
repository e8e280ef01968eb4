run,level,channel_width,stage_reached,fabric_clk_wns_ps,fabric_clk_tns_ps,cfg_clk_wns_ps,hold_ps,overflow,drc,area_um2,commit,record
tile-w64-place,tile,64,detailed placement,64.4,0,469.6,-0.5 (no tree),not routed,not routed,5843 die,7149b06,trial-placement.rst
fabric-w64-place,fabric,64,detailed placement,87.1,0,135.6,not run,trial GR 1.1% over capacity,not routed,63154 die,8544f80,trial-placement.rst
tile-w80-place,tile,80,detailed placement,1.2,0,471.3,-0.6 (no tree),not routed,not routed,6389 die,9c12c8c,trial-placement.rst
tile-w80-route,tile,80,routed and filled with views,68.0,0,384.1,5.6 (FF),none,0,6390 die,ceaaff5,tile-routing.rst
tile-w80-barred,tile,80,routed; whole sign-off failed gatesim and ir,61.7 (sign-off; both clocks),0,see fabric_clk,4.3 (FF sign-off),none,0,6390 die,4f3b115,signoff-runs.rst
fabric-w80-route,fabric,80,routed with GDS,85.2,0,123.6,8.4 (FF),none,0,68212 die,7568528,fabric-routing.rst
tile-w80-grid,tile,80,routed with wider M5 straps,80.5,0,373.4,6.0 (FF),none,0,6390 die,f7c21c9,signoff-runs.rst
tile-signoff-pass,tile,80,whole sign-off PASS,85.1 (sign-off; both clocks),0,see fabric_clk,6.0 (sign-off),none,0,6390 die,f7c21c9,signoff-runs.rst
fabric-signoff-2,fabric,80,whole sign-off: 29 passed; faults configuration error,87.0 (sign-off; both clocks),0,see fabric_clk,9.8 (sign-off),none,0,68229 die,0841daa,signoff-runs.rst
tile-scan-reorder,tile,80,whole sign-off PASS; chains after the tree,51.0 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),none,0,6390 die; 58.5% routed,bee00ab,scan-hold.rst
fabric-over-reordered-tile,fabric,80,whole sign-off PASS (30 checks),66.6 (sign-off; both clocks),0,see fabric_clk,6.3 (sign-off),none,0,68229 die,bee00ab,signoff-runs.rst
release-tile,tile,80,clean checkout make signoff: SIGNOFF PASS,51.0 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),none,0,6390 die; 58.5% routed,362e32f,signoff-runs.rst
release-fabric,fabric,80,clean checkout make signoff: SIGNOFF PASS,73.3 (sign-off; both clocks),0,see fabric_clk,9.6 (sign-off),none,0,68229 die,362e32f,signoff-runs.rst
m5-tile,tile,80,whole sign-off PASS; M5 straps 4.5 um; fitted chain steps,51.3 (sign-off; both clocks),0,see fabric_clk,6.3 (sign-off),GR one edge within free tracks,0,6390 die; 58.03% routed,e7905f1,signoff-runs.rst
m5-fabric,fabric,80,whole sign-off PASS (30 checks); M8 2 um and M9 3.9 um,82.4 (sign-off; both clocks),0,see fabric_clk,10.3 (sign-off),none,0,68229 die,e7905f1,signoff-runs.rst
r11-tile,tile,80,release 1.1: whole sign-off PASS and release bars; routed ECO recovers area,36.9 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),GR one edge within free tracks,0,6390 die; 57.68% routed,708ac43,signoff-runs.rst
r11-fabric,fabric,80,release 1.1: whole sign-off PASS (30 checks); hold margin 18 ps,59.9 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die,708ac43,signoff-runs.rst
clean-tile,tile,80,release 1.1 from a clean checkout: make signoff and make release PASS,36.9 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),GR one edge within free tracks,0,6390 die; 57.68% routed,a1e0ca3,signoff-runs.rst
clean-fabric,fabric,80,release 1.1 from a clean checkout: make signoff and make release PASS,59.9 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die,a1e0ca3,signoff-runs.rst
vt-fabric,fabric,80,whole sign-off PASS (30 checks); routed threshold recovery to LVT,35.2 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die; SLVT 3.8%,a0feec5,signoff-runs.rst
clean-r12-fabric,fabric,80,release 1.2 from a clean checkout: make signoff and make release PASS,35.2 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die; SLVT 3.8%,09035ae,signoff-runs.rst
r13-tile,tile,80,release 1.3: make signoff and make release PASS from an empty build; sweep steps every crossbar code,36.9 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),GR one edge within free tracks,0,6390 die; 57.68% routed,ab97cdd,signoff-runs.rst
r13-fabric,fabric,80,release 1.3: make signoff and make release PASS from an empty build,35.2 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die; SLVT 3.8%,ab97cdd,signoff-runs.rst
r14-tile,tile,80,release 1.4: make signoff PASS from an empty build; tile unchanged,36.9 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),GR one edge within free tracks,0,6390 die; 57.68% routed,4eb7d60,eco1.rst
r14-fabric,fabric,80,release 1.4: released top rebuilt from an empty build; make signoff PASS,35.2 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die; SLVT 3.8%,4eb7d60,eco1.rst
r14-fabric-eco1,fabric,80,release 1.4: ECO 1 on the released routed top; make signoff PASS; 332 cells added 111 removed 0 resized 671 nets rerouted,30.9 (sign-off; both clocks),0,see fabric_clk,16.6 (sign-off),incremental route clean,0,68229 die; SLVT 4.1%,4eb7d60,eco1.rst
fabric983-trial1,fabric,80,983.04 MHz grade: routed with GDS over the release's tile views; release settings,-81.7,-1273.9,124.4,15.9 (FF),not read,0,68229 die; SLVT 27.6%,2184ffa (working tree),fabric-983.rst
fabric983-trial2,fabric,80,983.04 MHz grade: routed with GDS over tile-983's Liberty views and the release's LEF; release settings; sign-off timing +30.8 setup +15.2 hold,37.0,0,35.4,17.3 (FF),GR 2 tracks on 2 edges,0,68229 die; SLVT 3.4%,2184ffa (working tree),fabric-983.rst
fabric983-grid54,fabric,80,983.04 MHz grade: M7 pairs at a 54th of the column pitch; slot pins; repair margin 25 ps; sign-off timing PASS +36.1 setup +15.6 hold,35.0 (flow; sign-off 36.1),0,35.0,16.5 (FF; sign-off 15.6),GR 1 track on 1 edge,0,68229 die; SLVT 3.7%,2184ffa (working tree),fabric-983.rst
tile983-trial1,tile,80,983.04 MHz grade: release flow with synthesis at the grade; outline taken from synthesis; sign-off timing +35.5 setup +7.2 hold; 6 hot windows at 9.44 mW,25.1,0,396.1,7.3 (FF),GR within free tracks,0,6448 die; 57.69% routed; SLVT 7.1%,900d76b,tile-983.rst
tile983-frozen,tile,80,983.04 MHz grade: frozen outline; synthesis at the grade; routed recovery taken back,24.3,0,see runs record,6.4 (FF),GR within free tracks,0,6390 die; 58.66% routed,working tree of cedd7cc,tile-983.rst
tile983-m5-40,tile,80,983.04 MHz grade: synthesis at the release's target; M5 4.0 um; recovery kept; sign-off timing +21.9 setup +5.5 hold; 5 hot windows at 9.31 mW,11.6,0,see runs record,6.3 (FF),GR within free tracks,0,6390 die; 57.59% routed; SLVT 7.4%,working tree of cedd7cc,tile-983.rst
tile983-m5-30,tile,80,983.04 MHz grade: M5 3.0 um; recovery at the highest margin kept and a second sizing; sign-off timing +27.9 setup +4.7 hold; no hot window at 9.74 mW,15.7,0,360.6,4.8 (FF),GR one edge within free tracks,0,6390 die; 58.49% routed; SLVT 5.5%,8ee597f,tile-983.rst
r15-tile,tile,80,release 1.5: clean-clone make signoff PASS; tile unchanged,36.9 (sign-off; both clocks),0,see fabric_clk,5.4 (sign-off),GR one edge within free tracks,0,6390 die; 57.68% routed,dc1487c,signoff-runs.rst
r15-fabric,fabric,80,release 1.5: clean-clone make signoff PASS; released top unchanged,35.2 (sign-off; both clocks),0,see fabric_clk,16.0 (sign-off),none,0,68229 die; SLVT 3.8%,dc1487c,signoff-runs.rst
r15-fabric-eco1,fabric,80,release 1.5: clean-clone make signoff PASS; ECO 1 unchanged,30.9 (sign-off; both clocks),0,see fabric_clk,16.6 (sign-off),incremental route clean,0,68229 die; SLVT 4.1%,dc1487c,signoff-runs.rst
r15-tile-983,tile,80,release 1.5: 983.04 MHz grade; clean-clone make signoff PASS,27.9 (sign-off; both clocks),0,see fabric_clk,4.7 (sign-off),GR one edge within free tracks,0,6390 die; 58.49% routed; SLVT 5.5%,dc1487c,tile-983.rst
r15-fabric-983,fabric,80,release 1.5: 983.04 MHz grade over eight tile-983; clean-clone make signoff PASS; frozen slot 0 changes,30.9 (sign-off; both clocks),0,see fabric_clk,16.8 (sign-off),none,0,68229 die; SLVT 3.8%,dc1487c,fabric-983.rst
s9-tile-983,tile,80,spare cells; 2.5 um M5 grid; placement without swelling; clean-clone make signoff PASS,33.4 (sign-off; both clocks),0,see fabric_clk,4.9 (sign-off),GR within free tracks,0,6390 die; 57.91% routed; SLVT 7.1%,61194ac,tile-983.rst
s9-fabric-983,fabric,80,spare cells (39 clusters); clean-clone make signoff FAIL on electrical (test_mode slew),40.4 (sign-off; both clocks),0,see fabric_clk,16.3 (sign-off),none,0,68229 die; SLVT 3.9%,61194ac,signoff-runs.rst
s9-fabric-983-eco2,fabric,80,ECO 2 metal only on spares; 5 nets rerouted; frozen pass; sign-off FAIL on electrical (inherited),40.4 (sign-off; both clocks),0,see fabric_clk,16.3 (sign-off),route alone clean,0,68229 die; 0 cells changed,61194ac,eco2.rst
s12-fabric-983,fabric,80,test-mode buffer at each tile pin; clean-clone make signoff PASS; test_mode slew 105.8 ps of 202.1,41.9 (sign-off; both clocks),0,see fabric_clk,16.1 (sign-off),none,0,68229 die; 1383.8 um2 cells; SLVT not recounted,be31278,fabric-983.rst
s12-fabric-983-eco2,fabric,80,ECO 2 metal only on spares over the buffered top; 5 nets rerouted; clean-clone make signoff PASS,41.9 (sign-off; both clocks),0,see fabric_clk,16.1 (sign-off),route alone clean,0,68229 die; 0 cells changed,be31278,eco2.rst
