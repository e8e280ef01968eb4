level,channel_width,stage,cells,flops,clock_gates,slvt_cells,source
tile,64,synthesis,19496,4201,33,902,build/tile/synth/summary.txt at commit 54f3f58
tile,72,synthesis,20677,4297,33,615,tools/synth.tcl with the package at W = 72 (trial at commit 9c12c8c)
tile,80,synthesis,21544,4393,35,682,build/tile/synth/summary.txt at commit 9c12c8c
fabric,64,synthesis,3829,880,15,,build/fabric/synth at commit 8544f80 (tiles as black boxes)
tile,64,detailed placement,20093,4201,33,728,3_place at commit 7149b06 (taps and end caps excluded)
fabric,64,detailed placement,6659,880,15,,3_5_place_dp at commit 8544f80 (tiles excluded)
