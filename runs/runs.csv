run,kit,change,reached,setup_slow_ns,hold_fast_ns,drc_markers,verdict,record
0,asap7,first floorplan (before this work),detailed placement,-0.0038,,,not run,
0,ihp,first floorplan (before this work),detailed placement,-0.238,,,not run,
1,ihp,rst_adc_n and its synchronizer at the middle of the south edge; top-level cells kept out of the regions,GDS,0.447 (flow),0.033 (flow),,not run,Reset synchronizer at the middle of the strip
1,asap7,same floorplan; scan chains; clock tree; routing; leakage recovery; views,GDS,0.0068,0.0080,7613,FAIL (6 checks),First whole sign-off on ASAP7
2,asap7,M1 and M2 rails; 78 nm V6 pitch; crossing entries; scan port budgets; recovery floor 10 ps,GDS,0.0129,0.0087,0,FAIL (structure; pending),Whole sign-off on ASAP7 after the grid fix
2,ihp,same flow as ASAP7 run 2,GDS,0.3905,0.0345,0,OPEN (structure),Whole sign-off on IHP SG13G2
3,asap7,same layout as run 2 with the unread inputs pending,GDS,0.0129,0.0087,0,OPEN (structure),Whole sign-off on ASAP7 after the grid fix
