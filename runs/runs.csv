run,kit,change,stage_reached,setup_wns_slow_ns,setup_tns_ns,hold_worst_fast_ns,global_route_overflow,drc_markers,core_area_um2,cell_area_um2,verdict,record
0,asap7,first synthesis and floorplan,detailed placement,-0.0038,-0.0038,not timed,not routed,not run,6090,3531,not run,00_first_synthesis.rst
0,ihp,first synthesis and floorplan,detailed placement,-0.238,-0.238,not timed,not routed,not run,990744,574782,not run,00_first_synthesis.rst
1,ihp,rst_adc_n and its synchronizer at the middle of the south edge; top-level cells left out of the regions,GDS,0.447,0,0.033,not kept,not run,990744,,not run,01_reset_floorplan.rst
1,asap7,same floorplan; scan chains; clock tree; route; recovery; views,GDS,0.0068,0,0.0080,not kept,7613,6090,,FAIL (6 checks),02_asap7_first_signoff.rst
2,asap7,M1 and M2 rails; V6 cut pitch 78 nm; crossing entries; scan port budgets; recovery floor 10 ps,GDS,0.0129,0,0.0087,28,0,6090,3676,FAIL (structure only),04_asap7_signoff.rst
2,ihp,same flow as asap7 run 2,GDS,0.391,0,0.035,1,0,990851,612211,OPEN (structure only),05_ihp_signoff.rst
3,asap7,allow entry for the unread APB inputs; make signoff in a clean clone,GDS,0.0129,0,0.0087,28,0,6090,3676,SIGNOFF PASS,07_clean_signoff.rst
3,ihp,same,GDS,0.391,0,0.035,1,0,990851,612211,SIGNOFF PASS,07_clean_signoff.rst
8,asap7,"5:1 die, regions sized from routed content; trial 3: clock spine and region taps, the tree builder's buffers left in the channels",GDS,0.0100,0,0.0060,6,not run,6090,,not signed off (flow figures),08_outline_clocks.rst
8,ihp,"same as asap7 trial 3",GDS,0.3219,0,0.0514,2,not run,990951,,not signed off (flow figures),08_outline_clocks.rst
8,asap7,"trial 4: regions lifted while the trees are built, clock gates at their registers' centre, spine drivers at the pin (SLVT tree)",GDS,0.0136,0,0.0071,5,0,6090,3690,SIGNOFF PASS,08_outline_clocks.rst
8,ihp,"same as asap7 trial 4",GDS,0.3004,0,0.0633,1,not run,990951,,FAIL (electrical: tap fanout 19 and 16 over 8),08_outline_clocks.rst
8,asap7,"trial 5: clock tree in LVT buffers",GDS,0.0139,0,0.0093,2,0,6090,3698,SIGNOFF PASS,08_outline_clocks.rst
8,ihp,"trial 5: taps over the fanout limit get a level of buffers",GDS,0.2544,0,0.0628,1,0,990951,618790,SIGNOFF PASS,08_outline_clocks.rst
9,asap7,"release run: make signoff in a fresh clone of c222fbc beside the working checkout",GDS,0.0139,0,0.0093,2,0,6090,3698,SIGNOFF PASS (lock passing),09_release.rst
9,ihp,same,GDS,0.2544,0,0.0628,1,0,990951,618790,SIGNOFF PASS (lock passing),09_release.rst
10,asap7,"further DRC draws on the final layout (the release DEF), seeds 1 to 16",DRC only,,,,,0,6090,,PARTIAL (drc only; one window never drawn),10_drc_windows_antenna.rst
10,ihp,"the kit's antenna deck as shipped, and a copy with real diodes only, on the release GDS",antenna decks only,,,,,0,990951,,kit deck clean; strict copy 1710 markers,10_drc_windows_antenna.rst
11,asap7,"release bars (--release) on release 1.0; then the spine rule doubles only the spacing, rebuilt and signed off in the working checkout",GDS,0.0074,0,0.0096,1,0,6090,3699,SIGNOFF FAIL (record only: wire +4.3%; figures recorded again),11_review_fixes.rst
11,ihp,"release bars (--release) on release 1.0; antenna copy judged layer by layer on the release GDS; layout unchanged",GDS,0.2544,0,0.0628,1,0,990951,618790,"SIGNOFF PASS (release bars); antenna copy clean",11_review_fixes.rst
12,asap7,"release run of release 1.1: make signoff in a fresh clone of c534481 beside the working checkout; then --release on the same layout",GDS,0.0074,0,0.0096,1,0,6090,3699,SIGNOFF PASS (lock passing; release bars passed),12_release_1_1.rst
12,ihp,same,GDS,0.2544,0,0.0628,1,0,990951,618792,SIGNOFF PASS (lock passing; release bars passed),12_release_1_1.rst
12,asap7,"further DRC draws on the release 1.1 layout, seeds 1 to 7 and 17 to 24",DRC only,,,,,0,6090,,PARTIAL (drc only; all 76 windows judged),12_release_1_1.rst
13,asap7,"clock structure trials A1 and A2/A3 on the placed databases of release 1.1, routed to GDS, clock report only; three other structures judged at the tree stage",GDS,,,,,not run,6090,,not signed off (clock report only),13_clock_recovery.rst
13,ihp,"clock structure trials A1, A2, A4 and A5 on the placed databases of release 1.1, routed to GDS, clock report only; three other structures judged at the tree stage",GDS,,,,,not run,990945,,not signed off (clock report only),13_clock_recovery.rst
13,asap7,"final clock settings with the region growth measured again, built from synthesis in the working checkout; sign-off of placement, routing, power, slack, clocks and electrical with the figures recorded",GDS,0.01426,0,0.008396,3,not run,6090,3697,"PARTIAL (6 checks passed, figures recorded)",13_clock_recovery.rst
13,ihp,same,GDS,0.4157,0,0.0287,1,not run,990945,613322,"PARTIAL (6 checks passed, figures recorded)",13_clock_recovery.rst
14,asap7,"first release run of release 1.2: make signoff in a fresh clone of c0c92b3 beside the working checkout",GDS,0.01426,0,0.008396,3,0,6090,3697,SIGNOFF PASS (lock passing),14_release_1_2.rst
14,ihp,same,GDS,0.4157,0,0.0287,1,0,990945,613322,"SIGNOFF FAIL (record only: 4,968 excepted endpoints against 4,972 recorded; recorded again in ec212e7)",14_release_1_2.rst
14,asap7,"release run of release 1.2: make signoff in a fresh clone of ec212e7 beside the working checkout; then --release on the same layout",GDS,0.01426,0,0.008396,3,0,6090,3697,SIGNOFF PASS (lock passing; release bars passed),14_release_1_2.rst
14,ihp,same,GDS,0.4157,0,0.0287,1,0,990945,613322,SIGNOFF PASS (lock passing; release bars passed),14_release_1_2.rst
14,asap7,"DRC draws on the release 1.2 layout, seeds 31 to 44",DRC only,,,,,0,6090,,PARTIAL (drc only; all 76 windows judged),14_release_1_2.rst
15,asap7,"ECO 1 on release 1.2's final database in the working checkout (saturation status bit, new ID): 48 cells added, 11 removed, none moved, 143 nets rerouted",GDS,0.014241,0,0.008396,not measured (incremental),0,6090,3704,SIGNOFF PASS (figures recorded),15_eco1_layouts.rst
15,ihp,"same: 61 cells added, 12 removed, none moved, 196 nets rerouted",GDS,0.415438,0,0.029076,not measured (incremental),0,990945,614454,SIGNOFF PASS (figures recorded),15_eco1_layouts.rst
16,asap7,"release run of release 1.3: make signoff in a fresh clone of 98537ef beside the working checkout; release 1.2's layout rebuilt (dec_asap7) and ECO 1 applied (dec_asap7_eco1)",GDS,0.014241,0,0.008396,3,0,6090,3704,"SIGNOFF PASS on dec_asap7 and dec_asap7_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",16_release_1_3.rst
16,ihp,same (dec_ihp and dec_ihp_eco1),GDS,0.415438,0,0.029076,1,0,990945,614454,"SIGNOFF PASS on dec_ihp and dec_ihp_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",16_release_1_3.rst
16,asap7,"DRC draws on the ECO 1 layout, seeds 31 to 35, 37, 38, 42 and 44",DRC only,,,,,0,6090,,PARTIAL (drc only; all 76 windows judged),16_release_1_3.rst
17,asap7,"1.4 GHz grade trial: ECO 1's patched RTL synthesized at 714.2 ps, release 1.3's die and pins, regions from the grade's netlist",global route,0.0222,,0.0072,1,,6090,,not signed off (trial),17_grade_1400mhz.rst
17,asap7,"grade with release 1.3's regions copied as well: the clock root balance ended 19.46 ps apart, over its 12 ps tolerance",clock tree,,,,,,6090,,FAILED (clock balance),17_grade_1400mhz.rst
17,asap7,"grade with the root trim: first final layout, clk_adc skew 27.9 ps at SS over the grade's 21 ps",GDS,,,,,,6090,,not signed off (skew missed),17_grade_1400mhz.rst
17,asap7,"grade with every clock gate a root (kept settings, flow/asap7/1400mhz.mk): final layout in the working checkout",GDS,0.008058,0,0.006749,,0,6090,3758,SIGNOFF PASS (record run),17_grade_1400mhz.rst
18,asap7,"release run of release 1.4: make signoff in a fresh clone of 9534c56 beside the working checkout; release 1.2's layout rebuilt (dec_asap7) and ECO 1 applied (dec_asap7_eco1)",GDS,0.014241,0,0.008396,3,0,6090,3704,"SIGNOFF PASS on dec_asap7 and dec_asap7_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",18_release_1_4.rst
18,ihp,same (dec_ihp and dec_ihp_eco1),GDS,0.415438,0,0.029076,1,0,990945,614454,"SIGNOFF PASS on dec_ihp and dec_ihp_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",18_release_1_4.rst
18,asap7,"same: the 1.4 GHz grade (dec_asap7_1400mhz) hardened from ECO 1's patched RTL at 714.2 ps",GDS,0.008058,0,0.006749,4,0,6090,3758,"SIGNOFF PASS (lock and record passing), release bars passed",18_release_1_4.rst
18,asap7,"DRC draws on the grade's layout, seeds 31 to 45",DRC only,,,,,0,6090,,PARTIAL (drc only; all 76 windows judged),18_release_1_4.rst
19,asap7,"trial of the grade's base with 45 spare clusters and the presetn synchronizer into pclk at its pin",GDS,0.008051,0,0.006981,,0,6090,3836,"FAIL on record alone (figures moved from release 1.4's)",19_spares_trial.rst
19,asap7,"ECO 2 trial on that base: the first try stopped on address bit 4's M5 wire, the second wired 13 spares and rerouted 24 nets on M2 to M4",GDS,,,,,,6090,,"PARTIAL: frozen, structure, equiv, crossings and rtl passed (--only)",19_spares_trial.rst
20,asap7,"base with spares after the review: 16.5 um reach, both presetn synchronizers at the pin",GDS,0.010825,0,0.009529,4,0,6090,3841,SIGNOFF PASS (record run),20_spares_eco2.rst
20,asap7,"ECO 2 on that base in metal alone: 13 spares, 25 nets rerouted, M2 to M4 and V1 to V3 changed",GDS,0.010825,0,0.009536,,0,6090,3841,"SIGNOFF PASS (record run); frozen: 0 cells added, moved, removed or resized",20_spares_eco2.rst
21,asap7,"release run of release 1.5: make signoff in a fresh clone of b477c4e beside the working checkout; release 1.2's layout rebuilt (dec_asap7) and ECO 1 applied (dec_asap7_eco1)",GDS,0.014241,0,0.008396,3,0,6090,3704,"SIGNOFF PASS on dec_asap7 and dec_asap7_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",21_release_1_5.rst
21,ihp,same (dec_ihp and dec_ihp_eco1),GDS,0.415438,0,0.029076,1,0,990945,614454,"SIGNOFF PASS on dec_ihp and dec_ihp_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",21_release_1_5.rst
21,asap7,"same: the 1.4 GHz grade's base with spares (dec_asap7_1400mhz)",GDS,0.010825,0,0.009529,4,0,6090,3841,"SIGNOFF PASS (lock and record passing), release bars passed",21_release_1_5.rst
21,asap7,"same: ECO 2 on the base in metal alone (dec_asap7_1400mhz_eco2)",GDS,0.010825,0,0.009536,,0,6090,3841,"SIGNOFF PASS (lock, record, frozen, equiv and rtl passing), release bars passed",21_release_1_5.rst
21,asap7,"DRC draws on both grade levels, seeds 51 to 62 and 76 on the base, 71 to 82 on ECO 2",DRC only,,,,,0,6090,,PARTIAL (drc only; all 76 windows judged on each),21_release_1_5.rst
22,asap7,"compact derivative, first layout with release 1.2's clock settings (RVT leaves): outline, regions and routes as planned, insertion 190.4 ps at SS over 186.1",GDS,0.01295,0,0.005431,0,0,4986,3787,"FAIL on record only (no row for the level yet)",22_compact_layouts.rst
22,asap7,"tree-stage trials (the builder's skew bound, gate roots, leaf and tree flavours) and power trials (sizing for power at global route, hold margin, leaf clusters, placement for wire length); LVT leaves and sizing with 5 ps kept were taken",GDS,0.010013,0,0.006276,2,0,4986,,not signed off (own clock and power checks only),22_compact_layouts.rst
23,asap7,"compact record sign-off: LVT leaves, sizing for power, west and north pins spread at release 1.2's shares of the edges",GDS,0.011824,0,0.007913,2,0,4986,3780,SIGNOFF PASS (record run),23_compact_signoff.rst
24,asap7,"release run of release 1.6: make signoff in a fresh clone of 937ee48 beside the working checkout; release 1.2's layout (dec_asap7) and ECO 1 (dec_asap7_eco1) rebuilt byte for byte as in run 21",GDS,0.014241,0,0.008396,3,0,6090,3704,"SIGNOFF PASS on dec_asap7 and dec_asap7_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",24_release_1_6.rst
24,ihp,same (dec_ihp and dec_ihp_eco1),GDS,0.415438,0,0.029076,1,0,990945,614454,"SIGNOFF PASS on dec_ihp and dec_ihp_eco1 (lock and record passing; frozen, equiv and rtl passing on the ECO level)",24_release_1_6.rst
24,asap7,"same: the 1.4 GHz grade's base with spares and ECO 2 with its new cases (dec_asap7_1400mhz, dec_asap7_1400mhz_eco2), rebuilt byte for byte as in run 21",GDS,0.010825,0,0.009529,4,0,6090,3841,"SIGNOFF PASS on both (lock and record passing; frozen, equiv and rtl passing on ECO 2)",24_release_1_6.rst
24,asap7,"same: the compact derivative (dec_asap7_compact)",GDS,0.011824,0,0.007913,2,0,4986,3780,"SIGNOFF PASS (lock and record passing), release bars passed",24_release_1_6.rst
24,asap7,"DRC draws on the derivative, seeds 101 to 110 and 113",DRC only,,,,,0,4986,,PARTIAL (drc only; all 68 windows judged),24_release_1_6.rst
25,ihp,"second IHP base, first trial: release 1.2's floorplan and clock settings, 43 spare clusters, no fill yet",GDS,0.33783,0,-0.002346,1,,990945,622380,"FAIL on slack (scan_in[5] hold at fast, -2.3 ps) and the density rules",25_ihp_spares.rst
25,ihp,"clock and spare-grid trials from the same netlist: trims to 60, 80 and 90 ps, gate roots, tree and tap cells, 42 to 46 clusters",GDS,,,,,,990945,,not signed off (own clock report only),25_ihp_spares.rst
25,ihp,"second IHP base with 80 ps hold margin, the balance trimmed to 60 ps and metal fill",GDS,0.34194,0,0.021033,1,0,990945,622970,SIGNOFF PASS (record run); CI's layout check then failed on a register 198.4 um from a cluster,25_ihp_spares.rst
25,ihp,"second IHP base as released: spare grid on the regions' bounding boxes, 46 clusters, the balance trimmed to 90 ps, metal fill",GDS,0.54277,0,0.049969,1,0,990945,625570,SIGNOFF PASS (record run),25_ihp_spares.rst
25,ihp,"ECO 2 on the second base in metal alone: 13 spares, 26 nets rerouted, Metal2, Metal3, Via1 and Via2 changed, fill redrawn on Metal1 to Metal3",GDS,0.54277,0,0.049969,,0,990945,625570,"SIGNOFF PASS (record run); frozen: 0 cells added, moved, removed or resized",25_ihp_spares.rst
26,ihp,"release run of release 1.7: make signoff in a fresh clone of e707078 beside the working checkout; the second IHP base (dec_ihp_spares), rebuilt byte for byte as in run 25",GDS,0.54277,0,0.049969,1,0,990945,625570,"SIGNOFF PASS (lock and record passing), release bars passed",26_release_1_7.rst
26,ihp,"same: ECO 2 on the second base (dec_ihp_spares_eco2)",GDS,0.54277,0,0.049969,,0,990945,625570,"SIGNOFF PASS (lock, record, frozen, equiv and rtl passing), release bars passed",26_release_1_7.rst
26,all,"same: the seven earlier levels, their final DEFs and netlists byte for byte as before the release; a second build with nothing changed rewrote no file",GDS,,,,,,,,SIGNOFF PASS on all seven (lock and record passing),26_release_1_7.rst
27,asap7,ECO 3 on ECO 1 of the 1.2 GHz block: 3 gates placed and routed with every cell held,GDS,0.014241,0,0.008396,,0,6089.92,3703.83,"SIGNOFF PARTIAL: partial runs of every check but lock, levels, goals, faults and rebuilt, all passing",27_eco3.rst
27,asap7,"ECO 3 on ECO 2 of the 1.4 GHz grade in metal alone: 4 spares, 10 nets, M2 to M5 and V1 to V4 changed",GDS,0.010825,0,0.009528,,0,6089.92,3840.5,"SIGNOFF PARTIAL: partial runs of every check but lock, levels, goals, faults and rebuilt, all passing",27_eco3.rst
27,asap7,"ECO 3 on the compact derivative in metal alone: 4 spares, 10 nets, M2 to M4 and V1 to V3 changed",GDS,0.011824,0,0.007889,,0,4986.36,3780.36,"SIGNOFF PARTIAL: partial runs of every check but lock, levels, goals, faults and rebuilt, all passing",27_eco3.rst
27,ihp,"ECO 3 on ECO 2 of the second IHP base in metal alone: 5 spares, 13 nets, Metal1 to Metal3 (fill redrawn), Via1 and Via2 changed",GDS,0.542772,0,0.049974,,0,990945,625572,"SIGNOFF PARTIAL: partial runs of every check but lock, levels, goals, faults and rebuilt, all passing",27_eco3.rst
28,all,"release run of release 1.8: make signoff in a fresh clone of 10862a5 beside the working checkout, all thirteen levels rebuilt, final DEFs and netlists equal to the working checkout's",GDS,,,,,,,,SIGNOFF PASS on the nine earlier levels; the four ECO 3 levels failed record alone (die_aspect not recorded),28_release_1_8.rst
28,all,same clone at 77df2e8 (the record completed): the four ECO 3 levels signed off again whole,GDS,,,,,0,,,"SIGNOFF PASS on all four (lock, record, frozen, equiv and rtl passing); the own checks passed on all thirteen layouts",28_release_1_8.rst
29,asap7,"ECO 4 on the 1.2 GHz block's ECO 3 layout, first from the patch as reviewed, then from the mended one: 31 registers and their cones placed and routed, 214 cells added, 97 removed, every start cell held",GDS,0.014234,0,0.006387,,0,6089.92,3723.29,"SIGNOFF PARTIAL: every check but drc and lvs, all passing, --record",29_eco4.rst
29,asap7,"ECO 4 on the 1.4 GHz grade's ECO 3 layout: 213 cells added, 93 removed, 2 spares tied off again",GDS,0.010995,0,0.008505,,0,6089.92,3860.1,"SIGNOFF PARTIAL: every check but drc and lvs, all passing, --record",29_eco4.rst
29,asap7,"ECO 4 on the compact derivative's ECO 3 layout: 216 cells added, 93 removed, 2 spares tied off again",GDS,0.011824,0,0.008887,,0,4986.36,3800.09,"SIGNOFF PARTIAL: every check but drc and lvs, all passing, --record",29_eco4.rst
29,ihp,"ECO 4 on the second IHP base's ECO 3 layout: 284 cells added (3 pclk leaf buffers), 135 removed, 2 spares tied off again",GDS,0.542772,0,0.048909,,0,990945,628555,"SIGNOFF PARTIAL: every check but drc and lvs, all passing, --record",29_eco4.rst
30,all,"release run of release 1.9: make signoff in a fresh clone of ec7e768 beside the working checkout, the thirteen earlier levels rebuilt, final DEFs and netlists equal to the working checkout's",GDS,,,,,,,,SIGNOFF PASS on all thirteen,30_release_1_9.rst
30,all,the four ECO 4 levels signed off whole at 3672ffa on run 29's layouts,GDS,,,,,0,,,"SIGNOFF PASS on all four (lock, record, frozen, equiv, rtl, drc and lvs passing)",30_release_1_9.rst
