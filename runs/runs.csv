run,rtl,tx_window,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,judged_by,note
R00,1c8678d,48,synthesis,,,,,,,synthesis count,37179 instances at 48 and 40821 at 64: TX_WINDOW = 48
R01,49c4b99 + working tree,64,detailed route,2.138,0,0.102,9,2+50,,flow estimate,pins half outside the die; met4 strap beside R90 port 0 pins; strap ends at the notch
R02,49c4b99 + working tree,64,detailed route,,,,0,0,,flow,pins inside; straps cut in R90 halos and at the notch; east edges on the gcell grid; density 0.5
R03,138fe91 + working tree,48,final,1.692,0,0.071,0,0,,sign-off quick,clock slew 157 ps at typical; macro pin list named a fourth transmit macro
R04,138fe91 + working tree,48,final,2.085,0,0.093,0,0,,sign-off quick,CTS max slew 0.2; SRAM pins want a design max transition in the SDC
R05,138fe91 + working tree,48,clock tree,,,,,,,flow clock report,SRAM pins hung on leaf parents after the tree: macro spread 0.733 ns; rejected
R06,138fe91 + working tree,48,final,2.324,0,0.081,0,0,,sign-off quick,SRAM pins on own buffers before the tree; 4 long nets over 0.75 ns slew
R07,138fe91 + working tree,48,final,2.584,0,0.045,0,0,,sign-off quick,slew margin 20; second slew repair after antennas; final full route
R08,138fe91 + working tree,48,final,2.880,0,0.101,0,0,478300,sign-off subset,hold margin 0.15; clock slew 151 ps on 13 pins
R09,138fe91 + working tree,48,final,1.428,0,0.084,0,0,478300,sign-off subset,CTS max slew 0.17; 2 nets at 0.785 ns slew
R10,138fe91 + working tree,48,final,0.493,0,0.050,0,0,,sign-off quick,slew margin 30 and 500 um wires: long rs_correct path lost 2 ns
R11,138fe91 + working tree,48,final,2.619,0,0.079,0,0,479210,sign-off subset,700 um wires and timing repair after the slew repair; drc and lvs passed
R12,138fe91 + working tree,48,final,2.853,0,0.108,0,0,,sign-off quick,new placement; slew repair also after the last timing repair; 2 pins at 0.751 ns over a transmit SRAM
R13,894b0d9 + working tree,48,final,2.697,0,0.114,0,0,,sign-off quick,flow slew limit 0.6 ns under the 0.75 ns of sign-off; worst slew 0.437 ns
R14,894b0d9 + working tree,48,final,2.241,0,0.090,0,0,,sign-off subset,scan outputs gated by scan_en; gatesim 24 of 24; drc lvs power ir passed; IR 0.42%
R15,356f798 + working tree,48,final,2.899,0,0.099,0,0,502504,sign-off whole,hold repair stage after routing: one delay cell before u_rx_input.port_data[4]; all checks pass but record
R16,858be34,48,signoff,2.899,0,0.099,0,0,502504,sign-off whole,SIGNOFF PASS at 13.16 ns; hold repair stage on the routed database; figures recorded
R17,3ff2334 (ECO configuration) on the layout of R16,48,signoff at 12.66 ns,2.399,0,0.099,0,0,502504,sign-off timing groups,frozen base timed at 79 MHz: every timing check passes; the ECO's starting point
R18,97afa52,48,ECO round 1,2.307,0,0.109,0,0,502504,round script estimate,no endpoint under its margin and no electrical violation: 0 of 49460 instances changed; equivalence passed
R19,97afa52,48,signoff,2.899,0,0.099,0,0,502504,sign-off whole --release,SIGNOFF PASS mallow_rtx 31 passed with the die-area goal; own checks of both revisions pass; ECO run refused --release with --record
R20,97afa52,48,signoff at 12.66 ns,2.399,0,0.099,0,0,502504,sign-off whole --record,ECO revision recorded in runs/signoff.csv (mallow_rtx-eco rows); its log was lost with the machine
R21,3088845,48,signoff both revisions,2.899 / 2.399,0,0.099,0,0,502504,sign-off whole --release,base SIGNOFF PASS 31; eco SIGNOFF FAIL only on frozen (start equals final: tool) and the instance goal that adds its figures; every own script passes
R22,e2bec4f,48,signoff both revisions,2.899 / 2.399,0,0.099,0,0,502504,sign-off whole (base --release),release 1.0: base SIGNOFF PASS 31; eco SIGNOFF OPEN on the two tool rows (FAIL with --release); every own script passes
R23,e2bec4f,48,signoff ECO revision,2.399,0,0.099,0,0,502504,sign-off whole (eco),tool rows tried again on the build of R22: frozen and the instance goal stop as in R21; SIGNOFF OPEN 30 passed
R24,5a63fd1,48,ECO round 2,2.259,0,0.116,0,0,503928,round script estimate,147 captures moved to their pins and 98 held by the frozen tree; worst budgeted SRAM read 0.37 to 0.95 ns (flow) and 1.02 ns (sign-off); 1018 of 49460 instances changed
R25,dd2b8cf,48,signoff both revisions,2.899 / 2.399,0,0.099 / 0.103,0,0,502504 / 503928,sign-off whole --release,release 1.1 make: base SIGNOFF PASS 31; eco FAIL only on record (wire +4% after round 2); frozen and goals pass; every own script passes
R26,dd2b8cf,48,signoff at 12.66 ns,2.399,0,0.103,0,0,503928,sign-off whole --record,ECO revision after round 2 recorded in runs/signoff.csv; SIGNOFF PASS 31
R27,f1a6b0a on the build of R25,48,signoff at 12.66 ns,2.399,0,0.103,0,0,503928,sign-off whole --release (eco),release 1.1: ECO revision SIGNOFF PASS 32 with the release bars; base PASS in R25
R28,8c62362,48,rebuild of both revisions,,,,,,,file compare,block rebuilt from a clean clone after the derivative's changes: netlist and final DEFs byte-identical; GDS identical but for build dates; committed views identical
R29,992b66b (layout rebuilt byte-identical at 8c62362),64,signoff derivative at 12.66 ns,1.421,0,0.113,0,0,534862,sign-off whole (w64),first full pass of mallow_rtx_w64: 29 passed and only record failed (no recorded figures); 384 of 384 SRAM reads at 1.5 ns or more against the budget; every own script passes
R30,206a2d0 on the build of R29,64,signoff derivative at 12.66 ns,1.421,0,0.113,0,0,534862,sign-off whole --record (w64),figures recorded in runs/signoff.csv and committed views compared; SIGNOFF PASS 30; no release bars and the outline not yet locked
R31,f24c75f,48,signoff both revisions,2.899 / 2.399,0,0.099 / 0.103,0,0,502504 / 503928,sign-off whole --release,block after the derivative's changes from a clean clone: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; every own script passes
R32,c30b575 on the build of R29,64,signoff derivative at 12.66 ns,1.421,0,0.113,0,0,534862,sign-off whole --release (w64),release bars and outline goal on the first pass: SIGNOFF PASS 31; the new read clock report fails at ss and ff: RX macro 3 clk0 0.128 and 0.050 ns after its earliest capture flop
R33,c30b575 + lead 0.40 ns at six levels,64,signoff derivative at 12.66 ns,,,,0,,,sign-off whole --release (w64) stopped in DRC and LVS,every pin ahead at ss and ff but RX macro 3 clk0 by 48 and 18 ps on a 1434 um wire with a 0.74 ns edge on one buffer; replaced by R34
R34,repeaters in the SRAM clock step,64,clock tree (trial build),,,,0,0,,read clock report on sign-off extraction,three trials: repeaters at six and eight levels and the earliest-level rule; last trial leads 0.36 to 1.08 ns at ss and 0.13 to 0.40 ns at ff
R35,8e895b8,64,signoff derivative at 12.66 ns,1.3985,0,0.120,0,0,536058,sign-off whole --release (w64),30 passed and only record failed (figures moved with the layout); read clock report passes at ss and ff; budgeted reads 2.069 ns worst; every own script passes
R36,8df789e on the build of R35,64,signoff derivative at 12.66 ns,1.3985,0,0.120,0,0,536058,sign-off whole --record (w64),figures recorded in runs/signoff.csv; SIGNOFF PASS 30
R37,4264096,48 and 64,signoff all three configurations,2.899 / 2.399 / 1.398,0,0.099 / 0.103 / 0.120,0,0,502504 / 503928 / 536058,sign-off whole --release,release 1.2 from a clean clone: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; w64 SIGNOFF PASS 31; every own script of each passes; block files byte-identical to release 1.1
R38,8aae633 (testbench) on the RTL of 1.2,48 and 64,function (bench; design bench coverage mutants),,,,,,,sign-off --only bench and --only design bench coverage mutants; own copy with mutant 26 made by hand,full-window case passes at 48 and 64 (head in all 48 and 64 slots); hand-made mutant 26 fails at 64 (slot 25) and passes at 48; derivative mutants 28/30 and 19/20 (26 caught); block 27/30 and 19/20 unchanged; coverage unchanged at both
R39,ee59c8a,48 and 64,signoff all three configurations,2.899 / 2.399 / 1.398,0,0.099 / 0.103 / 0.120,0,0,502504 / 503928 / 536058,sign-off whole --release,release 1.3 from a clean clone: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; w64 SIGNOFF PASS 31 with mutant 26 caught (28/30 and 19/20); every own script passes; all three layouts and views byte-identical to release 1.2
R40,ee59c8a (R39 sign-off folder),64,power reading,,,,,,,sign-off power report and activity of R39,131.0 mW of which 34.90 mW is the macros' port clock pins (4.363 mW each macro at any traffic); select rates 0 to 19.6% (4.9% on average over the sixteen pins); gating the port clocks is expected to give about 98 mW
R41,61419d9 and eb0b503 (trials),64,signoff derivative at 12.66 ns (layout checks),1.375,0,0.110,0,0,,sign-off --only power slack clocks parasitics electrical corners ir; read and read clock reports,gated SRAM port clocks: 99.44 mW from 131.0 (macros 3.43 from 34.90 mW); gates placed beside their pins ahead of global placement after a trial that overflowed global route by one track; clock report 0.301 ns for one port register against 0.3
R42,eb0b503 and 0d6b631,64,signoff derivative at 12.66 ns (layout checks),1.375,0,0.110,0,0,,sign-off --only power slack clocks; clock report,recovery steps dropped (no NDR 99.46 mW at 0.87 ns; recover_power 99.42 mW at 1.02 ns; skew 0.25 ns 98.14 mW but one read clock pin 0.200 ns late); port-register ECO on the routed database: 99.43 mW and clock report 0.142 ns
R43,d8e1e67,64,signoff derivative at 12.66 ns,1.375,0,0.110,0,0,530136,sign-off whole --record (w64),SIGNOFF PASS 30; 99.431 mW; mutants 28/30 and 17/20; figures recorded in runs/signoff.csv
R44,b042522 on the build of R43,64,signoff derivative at 12.66 ns,1.375,0,0.110,0,0,530136,sign-off whole --release (w64),SIGNOFF PASS 31 under the release bars; not the release run of all three configurations
R45,ac7ce5e,48 and 64,signoff all three configurations,2.899 / 2.399 / 1.375,0,0.099 / 0.103 / 0.110,0,0,502504 / 503928 / 530136,sign-off whole --release,release 1.4 from a clean clone in 91 minutes: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; w64 SIGNOFF PASS 31 at 99.431 mW (28/30 and 17/20); every own script passes; block netlist DEFs and GDS byte-identical to release 1.3; w64 files equal to R43 build; block mutant 8 now a survivor (26/30)
R46,ee59c8a (release 1.3),48,signoff block function checks,,,,,,,sign-off --only lock design bench coverage mutants,block mutant 8 proved equivalent again on release 1.3 commit with the same sign-off command (27/30 and 19/20); its survival in R45 follows the text of mrtx_sram.sv
R47,050a099 (flow) on the derivative's settings,64,signoff 86 MHz grade at 11.63 ns (first layout),0.999,0,0.083,0,0,534070,sign-off whole on a copy of the layout; read report; worst-paths,first layout of the grade: 40480 instances; 46.90% at first placement; 101.84 mW; 29 passed (rebuilt and record only failed); 352 of 384 reads at 1.5 ns (receive buffer macro 0 port 1 leads by 0.16 ns)
R48,ed0b7d6,64,final 86 MHz grade,0.88,0,,0,,,read report; clock report (flow extraction),six trials of delaying that port's capture flops; kept clkdlybuf4s15_1 and clkbuf_8 beside each leaf driver: worst read 1.565 ns and 384 of 384; clock pin slew 139 ps
R49,085f6b9,64,signoff 86 MHz grade at 11.63 ns,0.931,0,0.088,0,0,534073,sign-off whole --record (w64_86),first attempt on 8578e3e failed every timing check (bracketed net names unreadable in the extraction); on 085f6b9 SIGNOFF PASS 30; 101.89 mW; IR 0.61%; read clock report 12 of 12 at ss and ff; figures recorded in runs/signoff.csv
R50,f3f1257,48 and 64,signoff all four configurations,2.899 / 2.399 / 1.375 / 0.931,0,0.099 / 0.103 / 0.110 / 0.088,0,0,502504 / 503928 / 530136 / 534073,sign-off whole --release,release 1.5 from a clean clone in 2 h 0 min: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; w64 SIGNOFF PASS 31; w64_86 SIGNOFF PASS 31 at 101.89 mW; every own script passes; block and w64 netlists DEFs and GDS byte-identical to release 1.4; w64_86 files equal to R49's build
R51,f3f1257,48 and 64,read clock report on R50's four layouts,,,,,,,read clock report (sign-off extraction),bound 1.00 ns ss / 0.35 ns ff: derivative RX buffer 3 clk0 over (1.672 / 0.601 ns over its latest capture flop); grade RX buffer 2 clk1 over (1.037 / 0.399 ns); block revisions under the bound and reported only
R52,b48e218 + working tree,64,signoff derivative at 12.66 ns,1.669,0,0.104,0,0,529510,sign-off whole (w64),clock step cap 0.75 ns on estimates; RX buffer 3 clk0 behind clkdlybuf4s50_1 (0.565 / 0.831 ns ss); 12 of 12 in the window; RX buffer 1 clk0 0.338 ns at ff (12 ps under); 30 passed and record failed (setup moved); replaced after review J1
R53,b48e218 + working tree,64,final 86 MHz grade,,,,0,,,read report (flow extraction),the derivative's estimate cap (0.77 ns) on the grade: three pins behind clkbuf_1; worst read 1.422 ns and 376 of 384; not signed off
R54,4cf2fca,64,signoff 86 MHz grade at 11.63 ns,0.931,0,0.088,0,0,534077,sign-off whole --record (w64_86),hold ECO put clkbuf_1 in front of RX buffer 2 clk1's gate: 0.789 / 0.319 ns over its latest flop; reads 384 of 384 at 1.565 ns; SIGNOFF PASS 30; 101.90 mW; first sign-off failed on a cell and net of one name
R55,2527d81,64,signoff derivative at 12.66 ns,1.525,0,0.110,0,0,530377,sign-off whole --record (w64),cap 0.58 ns; RX buffer 3 clk0 on level 5 kept 0.001 ns ahead of its earliest flop; 12 of 12 in the window; SIGNOFF PASS 30; timing simulation passed; replaced by R57
R56,e104444,48 and 64,timing simulation of R50's four layouts,,,,,,,timing-sim own check (ss and ff),derivative fails at ss (capture0[96] of RX buffer 3 port 0 unknown at 384557.871 ns); block base and eco and the grade pass at ss and ff; bad cases fail
R57,5aba7c5,64,signoff derivative at 12.66 ns,1.487,0,0.112,0,0,529932,sign-off whole --record (w64),clkdlybuf4s50_2 added: RX buffer 3 clk0 on level 7 at 0.503 / 0.799 ns ss; least lead 0.318 / 0.120 ns; largest over a latest flop 0.799 / 0.278 ns; SIGNOFF PASS 30; 99.46 mW; own checks and timing simulation pass
R58,5aba7c5,48 and 64,signoff all four configurations,2.899 / 2.399 / 1.487 / 0.931,0,0.099 / 0.103 / 0.112 / 0.088,0,0,502504 / 503928 / 529932 / 534077,sign-off whole --release,release 1.6 from a clean clone in 1 h 59 min: base SIGNOFF PASS 31; eco SIGNOFF PASS 32; w64 SIGNOFF PASS 31; w64_86 SIGNOFF PASS 31; every own script passes with the timing simulation; block netlists DEFs and GDS byte-identical to release 1.5; w64 and w64_86 equal to R57 and R54
R59,da824f0 + working tree,64,signoff derivative with spares at 12.66 ns,1.875,0,0.118,0,0,,sign-off whole --record (w64),first spare mix (12 spares and a tie in 48 clusters at 370 um) after the tree; SIGNOFF PASS 30; 99.45 mW; 12 of 12 read pins in the window; floorplan check failed on 96 spare flops (now counted apart); mix changed after review
R60,da824f0 + working tree,64,signoff derivative with spares at 12.66 ns,1.909,0,0.109,0,0,535103,sign-off whole --record (w64),reviewed mix (14 spares and a tie in 48 clusters); SIGNOFF PASS 30; 99.46 mW; reads 384 of 384 worst 1.949 ns (flow); 12 of 12 read pins in the window (0.789 / 0.270 ns); every own check passes; block and grade rebuilt byte-identical to release 1.6
R61,b3e4902 (working tree),64,metal revision on R60 at 12.66 ns,,,,0,,,sign-off whole --record (w64-metal),18 spares and 35 nets; route 0 violations; FAIL electrical (3 pins 0.9998 ns: a drive-1 decode net tapped); frozen (via3/met4 of a tapped net lost); equiv and rtl (a21oi_1 for NOR2 tied at the wrong level); 22 other checks pass; stopped before decks
R62,b3e4902 (working tree),64,metal revision on R60 at 12.66 ns,,,,0,0,,sign-off whole --record (w64-metal),tap rules and checked implementation table; 26 gates 8 repeaters 66 nets; SIGNOFF FAIL on electrical alone (45 pins up to 1.506 ns: address taps 300 to 500 um from their clusters); frozen equiv rtl drc lvs pass
R63,b3e4902 + working tree,64,derivative with unit clusters at their centroids,,,,0,,,flow and read report (w64),770 spares in 55 clusters; reads 384 of 384 worst 1.965 ns (flow); port registers 0.278 ns from the mean at ss
R64,b3e4902 + working tree,64,metal revision on R63,1.616,,0.100,0,,,sign-off electrical and slack (w64-metal),20 gates 4 repeaters; electrical fails on 7 pins at 0.789 ns (window count taps 207 um from cluster 26)
R65,f470cf7,64,derivative with k-means unit clusters and its metal revision,1.099,0,0.115,0,0,535370,sign-off whole --record (w64-metal),window tracker clusters at two k-means centroids; metal 23 gates 5 repeaters 56 nets; SIGNOFF PASS 31; 99.46 mW; no cell changed; 57 nets rerouted; held layers identical; own checks pass; derivative reads 384 of 384 worst 1.961 ns (flow)
R66,9730b94 (patch),64,window-full testbench case,,,,,,,simulator (bench),fails on the derivative's RTL (11 errors); passes on the patched RTL with every earlier run; two one-cycle timing mutants survive
R67,f470cf7 and 28bc06f,48 and 64,signoff all five configurations,2.899 / 2.399 / 1.099 / 0.931 / 1.099,0,,0,0,,sign-off whole --release,release 1.7 from a clean clone in 2 h 21 min: base and eco SIGNOFF PASS (lock compared apart); w64 failed on its record and passed 31 after the R65 record was added; w64_86 PASS 31; w64-metal PASS 32; every own script passes; block and grade byte-identical to release 1.6
R68,239617c and f470cf7,64,derivative setup loss traced R60 to R65,1.909 / 1.099,,0.109 / 0.115,,,,sign-off slack (R60 rebuilt) and sessions on sign-off's extraction,RRC window check lost 0.968 ns in global routing (1.5 mm net on met1/met2) and the repair's sizing; placement the same within 11 um; no unit cluster shown to cause it
R69,d55e489 (patch),64,window-full-seen and REVISION testbench case,,,,,,,simulator (bench),fails on the first metal revision's RTL; passes on the second with every earlier run; 18 of 21 own mutants killed; 3 one-cycle order mutants survive
R70,345d37d + working tree,64,second metal revision first layouts,0.968,,0.115,0,0,,sign-off electrical slack frozen (w64-metal2),73 gates cut to 15 on the patch stage; old D of read_hold[3] 339 um to an XOR at 2.98 ns; a nor2_1 decode tapped 255 um away
R71,345d37d + working tree,64,second metal revision ECO rules,,,,,,,ECO and route,OR rectification proved by SAT; tap buffers; flop cone at the flop; spare_48_nand2_1_1 without pin access left out
R72,345d37d + working tree,64,second metal revision with OR rectifiers,1.099,,0.115,0,0,,sign-off electrical slack frozen (w64-metal2),one o21ai_0 old D 89 um from the nearest spare at 0.838 ns
R73,345d37d + working tree,64,OR at the weak old D driver's inputs,1.099,,0.115,0,0,,sign-off electrical slack frozen (w64-metal2),two unbuffered decode taps at 0.807 and 0.773 ns after repeaters took the bridge's buffers
R74,cd5ae15,64,second metal revision signed off,1.099,0,0.115,0,0,535370,sign-off whole --record (w64-metal2),spare flop spare_50_dfrtp_1_0 on clknet_leaf_69 (arrivals +43 ps at ss); 17 gates 6 buffers 44 nets; SIGNOFF PASS 31; 99.47 mW; IR 0.60%; clock slew 124 ps; held layers identical to the first revision and the derivative; own checks pass
R75,e01b3c2,48 and 64,signoff all six configurations,2.899 / 2.399 / 1.099 / 0.931 / 1.099 / 1.099,0,,0,0,,sign-off whole --release,release 1.8 from a clean clone beside the project in 3 h 12 min: all six SIGNOFF PASS with the lock compared in each; every own script and metal check passes; the other five byte-identical to release 1.7 and the second metal revision to R74
R76,c6552f0 + working tree,48 and 64,first layouts of the mended RTL,2.43 / 2.11 / 1.42,0,,0,0,,flow estimate (final),block 39390 cells (+2218); tree builder fell back to the clkbuf family (mean insertion 4.205 ns block and 4.818 ns grade at ss); buffers and inverters named: 2.702 / 3.119 / 3.058 ns; block global route 2 tracks in reserves on one netlist
R77,e382672 + working tree,48 and 64,ECO revision and metal revisions on the new layouts,1.701 (ECO round 2),0,0.124,0,0,,ECO and metal scripts,round 2: capture loop through clkinv_2; 13 routed slew pins repaired on the routed extraction; ECO 945 of 49948 changed; metal: repeater chain planned over the spares (cluster 34 isolated); held copy net542 passed over; metal 20 gates 7 repeaters 54 nets; metal2 22 gates flop 8 repeaters 54 nets
R78,0ac483b,48 and 64,record sign-off of the layouts of the mended RTL,2.379 / 1.871 / 2.108 / 1.656,0,0.087 / 0.088 / 0.101 / 0.093,0,0,493692 / 494519 / 541563 / 548174,sign-off whole --record,block 30 / ECO 31 / derivative 30 / grade 30 passed (SIGNOFF PASS); first metal revision FAIL electrical (43 pins on the live_count taps 224 um long; worst 0.931 ns); grade reads 368 of 384 at 1.5 ns (1.448 ns worst); grade timing sim removal at the reset synchronizer's second stage; one run lost to the out-of-memory killer with three sign-offs at once
R79,0ac483b + working tree (scratch build),64,spare clusters for the metal patches,2.124,,0.091,0,0,,sign-off electrical slack (w64-metal and w64-metal2),trial 1 count cluster: first revision PASS; second 42 pins over (six unbuffered weak taps); trial 2 count cluster and third bridge cluster: first PASS; second 8 pins over on access_wdata[3] 421 um from its spare (1.235 ns); trial 3 two bridge groups: six weak taps again; trial 2 taken
R80,c53f0cd,64,record sign-off of the derivative with the count and bridge spare clusters,2.124 / 2.124,0,0.091 / 0.091,0,0,541902,sign-off whole --record (w64 and w64-metal),derivative 30 and first metal revision 31 passed (SIGNOFF PASS); 798 spares in 57 clusters; 384 of 384 reads at 1.5 ns (1.818 ns worst); TX queue 1 clk1 1 ps after its earliest capture flop at ss (read clock report FAIL at ss); metal 20 gates 5 repeaters 51 nets
R81,f979985,48 and 64,mutant 32 case,,,,,,,sign-off lock design bench coverage mutants,tail case expiry rounds put a DTU at its limit in every slot; hand-made mutant in entries 30 0 47 (17 and 63 at a window of 64 in a scratch bench) fails; block 27 of 30 general and 18 of 20 control caught
R82,b24943e,64,the derivative's late read clock pin,2.078,0,0.125,0,0,,flow routed extraction and sign-off parasitics,levels 10: stops at the root; capture delay at the tree: 12 of 12 but a new layout on which the second metal revision lost its mapping; hold ECO line swap to buf_12 for pins under 0.10 ns: TX queue 1 clk1 0.025 to 0.588 ns over its earliest flop at ss
R83,eb4d7ec,64,tap buffers for the second metal revision,2.124,,0.091,0,0,,sign-off electrical slack (w64-metal2),register reach 160 um: access_wdata[3] buffered; 8 pins 0.7513 ns on an and2_2 tap 367 um; drive-2 reach 200 um: both buffered; electrical and slack PASS
R84,860e52d,64,the grade's read floor,,,,0,0,,flow extraction read report and sign-off parasitics,floor 0.45 ns: TX queue 2 clk1 reached 0.441 ns and the hold ECO stopped; floor 0.43 ns: 384 of 384 reads (1.506 ns worst); 12 of 12 read pins in the window at ss and ff (largest 0.877 and 0.340 ns)
R85,d757425,64,record sign-off of the derivative both metal revisions and the grade,2.124 / 2.123 / 2.123 / 1.671,0,0.090 / 0.090 / 0.090 / 0.076,0,0,541934 / 541934 / 541934 / 548193,sign-off whole --record,derivative 30 / first metal 31 / second metal 31 / grade 30 passed (SIGNOFF PASS); reads 384 of 384 on each; read pins 12 and 12 of 12 in the window on each; metal checks and own checks pass
R86,1100396,48 and 64,signoff all six configurations,2.379 / 1.871 / 2.124 / 1.671 / 2.123 / 2.123,0,0.087 / 0.088 / 0.090 / 0.076 / 0.090 / 0.090,0,0,,sign-off whole --release,release 1.9 from a clean clone beside the project in 2 h 28 min as two streams: all six SIGNOFF PASS with the lock and the record compared; every own script and metal check passes; every DEF and GDS the same bytes as the R78 and R85 layouts
R87,b490157,48,block read captures at their pins and read clock pins on the capture branch; record sign-off of the block and its ECO revision,1.942 / 1.409,0,0.093 / 0.094,,0,494060 / 494061,sign-off whole --record and read report on sign-off parasitics,trials: all RX macros overflowed GR by 766 tracks; TX only 1.279 ns; TX and RX 0 2 1.356 ns; TX and RX 0-2 1.507 ns flow 1.489 ns sign-off; read margin 1.479 ns; clock pins on the capture branch 1.676 ns flow 1.600 ns sign-off 352 of 352 (kept); read floor FAIL on the release 1.9 layout (0.855 ns 264 of 352) and PASS on this one; ECO changed 79
R88,8dfa198,48 and 64,signoff all six configurations,1.942 / 1.409 / 2.124 / 1.671 / 2.123 / 2.123,0,0.093 / 0.094 / 0.090 / 0.076 / 0.090 / 0.090,0,0,,sign-off whole --release,release 1.10 from a clean clone beside the project in 2 h 50 min as two streams: all six SIGNOFF PASS with the lock and the record compared; all 41 steps pass; the ECO read floor passes (1.600 ns and 352 of 352 on sign-off parasitics); the block the bytes of R87 and the other four those of release 1.9
