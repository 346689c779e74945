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
009,gemm_tile,final,31.6,0.0,10.0,,,3112.9,60.4,21112,before 8039b1a,route-stage ECO reads its extraction back and the SDC again on it; hold margins 5 and 8 ps as before
010,gemm_tile,final,31.6,0.0,5.4,,,3090.0,59.9,20715,before 8039b1a,hold margin 5 ps at every stage (spread to sign-off 2.5 ps at FF)
011,gemm_tile,final,37.2,0.0,5.1,,,3069.6,59.5,20350,before 8039b1a,hold repair without padding past the margin; quick sign-off setup +42.9 ps and hold +4.8 ps
012,gemm_tile,final,32.4,0.0,0.1,,,3081.6,59.7,20517,8039b1a,hold margin as 13 ps of hold uncertainty in the layout mode and repair aiming at zero; quick sign-off setup +46.5 ps and hold +5.0 ps; 15.896 mW
013,gemm_tile,final,30.1,0.0,0.1,,,3079.6,59.7,20503,before b67c0ca,tree clusters of 32 registers: 282 clock buffers
014,gemm_tile,final,34.2,0.0,0.1,,,3063.6,59.4,20338,before b67c0ca,tree clusters of 40 registers within 25 um: 285 clock buffers
015,gemm_tile,final,34.6,0.0,0.1,0,0,3063.3,59.4,20389,b67c0ca,tree clusters of 40 registers within 30 um at 50 ps of slew: 206 clock buffers; 15.489 mW; quick sign-off setup +45.7 ps and hold +4.5 ps; clock slew 33.3 ps at TT
016,gemm_tile,final,36.0,0.0,0.1,,,3060.7,59.3,20279,before b67c0ca,as 015 at 65 ps of slew: 209 larger buffers; 15.574 mW
017,gemm_tile,final,37.4,0.0,0.1,,,3070.2,59.5,20488,before b67c0ca,as 015 without BUFx12: 275 clock buffers; 15.611 mW
018,gemm_tile,final,33.0,0.0,0.1,,,3077.2,59.7,20436,before b67c0ca,50 ps of slew alone: 297 clock buffers; 15.977 mW
116,gemm_top,final,13.0,0.0,10.2,,,6488.3,,41059,before 8039b1a,noise cures off; hold margins by group in the flow; port budgets' register picked on wires; quick sign-off setup +28.6 ps and hold +10.3 ps; hold repair padded about 10 ps past the margin
117,gemm_top,final,6.0,0.0,2.7,,,6245.6,,36706,before 8039b1a,hold repair with -hold_beyond 0 and -hold_missed_only: ends between zero and the margin left as they were; quick sign-off hold +1.3 ps
118,gemm_top,final,6.0,0.0,2.7,,,6245.6,,36706,before 8039b1a,-hold_missed_only alone: the layout of 117
119,gemm_top,final,5.8,0.0,0.1,,,6394.8,,38213,8039b1a,hold margins as hold uncertainty of the layout mode and repair aiming at zero; quick sign-off setup +28.1 ps and hold +5.1 ps; 336.53 mW with the tile of run 008
120,gemm_top,final,13.2,0.0,0.2,,,6316.9,,37301,d00581a,routed round to 15 ps of setup without the ports' 25 ps; SLVT cells back to LVT (17.5% to 2.9%); quick sign-off setup +12.6 ps and hold +6.2 ps; tile of run 012
121,gemm_top,final,14.0,0.0,0.1,,,6280.0,,36876,c4b478f,leaf trees at 50 ps of slew: 342 tree buffers from 547; 80.98 mW for the top and its SRAMs
122,gemm_top,final,8.4,0.0,0.1,78,0,6219.6,52.8,36802,c4b478f,tile of run 015; quick sign-off setup +15.1 ps and hold +5.5 ps; own checks pass but the utilization band (52.8% flat against 53 to 55%)
019,gemm_tile,final,34.6,0.0,0.1,5,0,3063.3,59.4,20388,47dc765,tile of run 015 with the delay-cell step (1 of 525 taken out) and views on the sign-off's extraction; sign-off setup +45.7 ps and hold +4.5 ps; 15.49 mW
123,gemm_top,final,-9.2,-72.7,0.1,77,0,6245.5,54.0,36716,before 1cbebdb,first layout on 319.25 x 404.46 um; the south gates' branch rounded up to 4 delay buffers set the routed round's target 22.6 ps above the tiles; a delay cell on res_ready's port buffer missed setup at a clock gate's enable
124,gemm_top,final,7.2,0.0,0.1,78,0,6216.4,54.0,36658,before 47dc765,balance chains rounded down; quick sign-off electrical failed: the delay-cell step took out two port buffers resized into delay cells
125,gemm_top,final,7.2,0.0,0.1,78,0,6216.4,54.0,36661,1cbebdb,port buffers kept; 599 of 3606 delay cells taken out; quick sign-off setup +11.5 ps and hold +6.4 ps; 328.66 mW; flat setup +19.2 ps and hold +4.5 ps; the release 1.3 layout
126,gemm_top,final,14.6,0.0,0.1,46,0,7225.4,54.8,47819,1cbebdb,run 125 with the noise cures on (PNR_NOISE_CURES=1): 9760 buffers in 8189 nets; 6743.7 um2 of standard cells; 329.61 mW; not adopted
