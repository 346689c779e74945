run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells,commit,note
001,gemm_tile,cts,26.0,0.0,10.0,,,3179.4,61.6,21538,before e3b0f0f,scan_en timed over one cycle in the layout mode; 840 setup and 1139 hold buffers
002,gemm_tile,cts,26.5,0.0,10.0,,,3122.8,60.5,20711,before e3b0f0f,scan_en given the whole cycle; 75 setup and 1146 hold buffers
003,gemm_tile,cts,25.8,0.0,10.0,,,3114.1,60.4,20508,before e3b0f0f,hold split between outputs and inputs; 953 hold buffers
004,gemm_tile,final,61.2,0.0,2.5,0,0,3075.4,59.6,20204,before e3b0f0f,delay cells for hold and a 5 ps hold margin; 351 and 312 hold buffers; first GDS
005,gemm_tile,final,60.2,0.0,4.4,0,0,3096.4,60.0,20858,0ed94ca,whole flow by make; sign-off setup 36.6 ps and hold 4.6 ps
006,gemm_tile,final,60.2,0.0,8.1,0,0,3112.8,60.3,21141,b970f52,hold round on extracted wires (283 delay cells); sign-off setup 36.6 ps and hold 9.4 ps; IR drop 0.33%
101,gemm_top,floorplan,,,,,,,,,before 444fb94,M8 onto the tile straps: M6 to M8 stacks closed M7 over the tiles; short M7 straps give 9 or 10 stacks a strap and join all 304 straps
102,gemm_top,cts,-171.9,-94315.2,10.0,,,6742.9,55.8,42011,before 1865226,four-buffer trunk and a branch of the small clock gates; tile pins 297.6 ps and regions 451 to 473 ps against 443
008,gemm_tile,final,64.4,0.0,7.3,0,0,3109.5,60.3,21050,e487175,synthesis in LVT alone; sign-off setup 50.6 ps and hold 8.7 ps; SLVT 1.0%; IR drop 0.35%
103,gemm_top,route,-43.2,-2527.8,10.0,0,4,7847.6,56.7,56065,before a7396cb,first route of the real netlist; 4 spacing markers between the 64x256 SRAM and its neighbour
104,gemm_top,final,19.9,0.0,-18.0,0,3,7837.2,54.6,55687,before a96ba2e,rows cut beside the 64x256 pins and wider bands; quick sign-off: func setup -32 ps at SS and shift hold -358 ps on 1859 endpoints
105,gemm_top,final,-107.1,-920.5,-12.2,0,0,7863.2,54.6,55884,before a96ba2e,M6 closed beside the 64x256 pins: no router marker; quick sign-off: func setup -504 ps on scan paths and shift hold -19 ps on 13 endpoints
106,gemm_top,final,-53.2,-13400.0,11.7,0,0,8011.1,54.7,58494,before d5125b3,quick sign-off figures: hold met in both modes at every corner; func setup 53 ps short at SS on 710 endpoints (input paths delayed for hold)
107,gemm_top,final,-47.6,-5074.0,14.6,0,0,8292.4,55.0,62767,a46a5fb,quick sign-off figures after the clock branches were balanced again on extracted wires; 463 endpoints short at SS
108,gemm_top,final,-4.0,-6.5,14.2,0,0,7964.4,54.7,59366,36197d7,first layout from the current RTL; quick sign-off figures; own checks pass; insertion 539 ps and skew 99.2 ps at SS
109,gemm_top,final,-4.0,-4.0,-1.0,,,7942.4,,58077,d2c3a8b,timed reset assertion; quick sign-off: setup -4 ps on 1 endpoint (repair stopped on price) and hold -1 ps at res_ready (per-corner port reference)
110,gemm_top,final,16.9,0.0,11.8,,,7962.5,54.7,59140,ea0819f,repair price and port hold margin; quick sign-off passes; own clock check: skew 112.7 ps at SS from two gated branches ahead of the south delay
111,gemm_top,final,-14.2,-268.4,13.7,,,8041.5,,60545,d501583,gated branches behind the balance delay: skew 51.7 ps; quick sign-off: setup -14.2 ps on 31 input endpoints (per-corner port reference)
112,gemm_top,final,7.4,0.0,15.1,13,0,8006.7,,59940,d7c5a85,port setup margin; quick sign-off passes; skew 47.3 ps and insertion 522.7 ps at SS
113,gemm_top,final,8.0,0.0,14.4,181,0,7903.6,54.7,59737,5222f6f,six-row supply stacks; whole sign-off SIGNOFF PASS; skew 55.6 ps and insertion 522.0 ps at SS
114,gemm_top,final,-11.6,-40.2,14.8,,0,7822.9,,57542,8755b99,tile views with wires and clock gates kept with their region (a first rebuild stopped at global route at -156.8 ps); quick sign-off: setup -11.6 ps on 6 endpoints from a constant register pulled north by a shared tie net
115,gemm_top,final,17.1,0.0,14.5,126,0,7785.3,,58062,2763bd0,one tie cell a load before placement; quick sign-off passes; flat setup +16.0 ps and hold +8.7 ps; skew 60.1 ps and insertion 542.9 ps at SS
