Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS with 5% OCV,
the memory's 10% derate and the clock uncertainty; hold is at SS with ideal
clocks before the clock tree. Runs that decided something have a record.

=========  ============  =====  ==========  ===========  ========  ========  =====  ========  ===========================
Level      Stage         Run    WNS (ps)    TNS (ps)     Hold      Overflow  DRC    Area um2  Record
=========  ============  =====  ==========  ===========  ========  ========  =====  ========  ===========================
norm_lane  synthesis     1      n/a         n/a          n/a       n/a       n/a    2,694.5   r01 (8 pending entries)
norm_lane  synthesis     2      n/a         n/a          n/a       n/a       n/a    3,364.0   r01 (16 pending entries)
norm_lane  placement     1      -252.3      -2,893.7     -8.5      n/a       n/a    3,156.7   r02 (default mapping)
norm_lane  placement     2      +32.2       0            -8.6      n/a       n/a    3,832.0   r02 (delay mapping)
norm_lane  placement     3      +20.9       0            -8.6      n/a       n/a    3,832.8   routing keep-out added  
norm_lane  placement     4      +30.8       0            -8.6      n/a       n/a    3,836.8   ID-word fix, tie cells kept
norm_lane  route         1      +18.0       0            -2.6      n/r       4      3,967.8   r04 (sign-off figures)     
norm_lane  route         2      -27.4       -489.2       -1.6      0         0      4,082.5   r05 (gap, keep-out M1-M3)
norm_lane  route         3      +17.7       0            +7.7      0         0      4,111.9   r05 (fanout cap, sign-off)
norm_lane  route         4      +29.8       0            +7.7      0         0      4,113.3   r07 (tie per load, PASS)  
norm_top   placement     1      -801.9      -15,194      -8.3      n/a       n/a    5,046.6   r03
norm_top   placement     2      +24.7       0            -8.3      n/a       n/a    5,018.6   r03
norm_top   placement     3      -3.2        -5.9         -8.3      n/a       n/a    5,052.2   r06 (routed lane views)
norm_top   clock tree    1      -119.5      -4,457.2     +11.3     n/a       n/a    6,866.1   r06
norm_top   global route  1      -11.9       -23.5        -4.2      0         n/a    7,162.8   r06
norm_top   placement     4      -3.2        -5.9         -8.3      n/a       n/a    5,052.2   r08                        
norm_top   clock tree    2      -119.7      -5,037.0     +11.9     n/a       n/a    6,411.5   r08 (chains by tap)        
norm_top   global route  2      -46.6       -320.9       +11.0     0         n/a    6,626.3   r08                        
norm_top   route         1      -115.9      -3,796.9     -19.2     0         0      6,626.3   r08 (extracted, flow)      
norm_lane  route         5      +29.8       0            +7.7      0         0      4,113.3   r14 (rebuilt, PASS)        
norm_top   placement     5      +20.2       0            -8.3      n/a       n/a    4,916.7   r14 (lane of r14)          
norm_top   clock tree    3      -78.3       -1,900.6     +11.8     n/a       n/a    5,931.8   r14 (trunk, r11)           
norm_top   global route  3      +7.0        0            +9.7      0         n/a    5,986.5   r14                        
norm_top   route         2      -62.8       -4,469.6     -11.7     0         2      5,986.5   r14 (extracted, flow)      
norm_top   ECO           9      -5.4        -5.4         +6.5      n/a       2      5,969.3   r15 (rerouted, flow)       
norm_top   ECO           11     -7.4        -7.4         +5.1      n/a       1      6,021.7   r15 (swaps, sign-off)      
norm_top   placement     6      +23.2       0            -8.3      n/a       n/a    4,959.8   r16 (bus reset flop apart) 
norm_top   clock tree    4      -106.3      -8,813.6     +11.8     n/a       n/a    6,265.2   r16 (wire limit 120 um)    
norm_top   global route  4      -29.3       -623.9       +11.8     0         n/a    6,324.5   r16 (limit at tree only)   
norm_top   clock tree    5      -104.6      -3,528.6     +11.9     n/a       n/a    5,894.4   r16 (no wire limit)        
norm_top   global route  5      -40.7       -321.1       +12.0     0         n/a    5,952.2   r16                        
norm_top   global route  6      +10.3       0            +12.0     0         n/a    5,952.4   r16 (second setup round)   
norm_top   route         3      n/r         n/r          n/r       0         0      5,952.4   r16                        
norm_top   ECO           12     -48.6       n/r          +4.4      n/a       0      n/r       r16 (rerouted, flow)       
norm_top   ECO           13     +0.3        0            +4.4      n/a       0      5,990.8   r16 (swaps, flow)          
norm_lane  route         6      +29.8       0            +7.7      0         0      4,113.3   r17 (empty folder, PASS)   
norm_top   route         4      -59.9       -1,155.4     -0.1      0         0      5,952.4   r17 (extracted, flow)      
norm_top   ECO           14     -37.3       -266.5       +4.7      n/a       0      5,993.3   r17 (rerouted, flow)       
norm_top   ECO           15     +10.8       0            +4.7      n/a       0      5,993.3   r17 (swaps, flow)          
norm_lane  route         7      +29.8       0            +7.7      0         0      4,113.3   r18 (clean checkout, PASS) 
norm_top   placement     7      +23.2       0            -8.3      n/a       n/a    4,959.8   r18 (clean checkout)       
norm_top   clock tree    6      -104.6      -3,528.6     +11.9     n/a       n/a    5,894.4   r18                        
norm_top   global route  7      +10.3       0            +12.0     0         n/a    5,952.4   r18                        
norm_top   route         5      -59.9       -1,155.4     -0.1      0         0      5,952.4   r18 (extracted, flow)      
norm_top   ECO           16     -37.3       -266.5       +4.7      n/a       0      5,993.3   r18 (rerouted, flow)       
norm_top   ECO           17     +10.8       0            +4.7      n/a       0      5,993.3   r18 (swaps, flow)          
norm_top   placement     8      +14.1       0            +13.4     n/a       n/a    5,243.8   r19 (clock model, fixed port nets)
norm_top   clock tree    7      -67.6       -761.2       +11.9     n/a       n/a    5,948.9   r19                        
norm_top   global route  8      +10.2       0            -12.3     0         n/a    6,006.2   r19 (hold -42.9 ps at SS)  
norm_top   placement     9      +7.6        0            -8.0      n/a       n/a    5,244.7   r19 (clock model, spread)  
norm_top   clock tree    8      -36.5       -70.9        +11.8     n/a       n/a    5,932.6   r19                        
norm_top   global route  9      +10.2       0            +11.8     0         n/a    5,995.4   r19                        
norm_top   route         6      -92.2       -2,870.0     -5.5      0         1      5,995.4   r19 (extracted, flow; ECO stopped)
norm_lane  route         8      +29.8       0            +7.6      0         0      4,113.3   r20 (empty folder, flow)
norm_top   clock tree    9      -42.5       -80.6        +11.8     n/a       n/a    5,921.1   r20 (attempt 2, re-read)
norm_top   global route  10     +10.7       0            +12.0     n/r       n/a    5,975.8   r20 (attempt 2)
norm_top   placement     10     -12.2       -18.9        -8.0      n/a       n/a    5,246.2   r20 (attempt 3, route repair)
norm_top   clock tree    10     -6.8        -34.3        +11.8     n/a       n/a    5,924.2   r20 (attempt 3)
norm_top   global route  11     +10.5       0            +12.0     n/r       n/a    5,978.0   r20 (attempt 3)
norm_top   route         7      -30.4       -373.7       -7.2      n/r       1      5,978.0   r20 (extracted, flow)
norm_top   ECO           18     +10.3       0            +6.5      n/a       1      6,016.6   r20 (swaps, flow)
norm_lane  route         9      +29.8       0            +7.6      0         0      4,113.3   r21 (new machine, flow)
norm_top   placement     11     -12.2       -18.9        -8.0      n/a       n/a    5,246.2   r21 (as r20 attempt 3)
norm_top   clock tree    11     -6.8        -34.3        +11.2     n/a       n/a    5,924.8   r21
norm_top   global route  12     +10.8       0            +12.0     n/r       n/a    5,988.0   r21
norm_top   route         8      -38.3       -1,028.7     -11.1     n/r       1      5,988.0   r21 (extracted, flow)
norm_top   ECO           19     +10.4       0            +0.8      n/a       0      6,022.1   r21 (swaps, flow; 2 nets open)
norm_top   placement     12     -29.4       -64.1        -57.9     n/a       n/a    5,547.9   r22 (attempt 4a)
norm_top   clock tree    12     -57.6       -902.0       +12.0     n/a       n/a    6,001.1   r22 (attempt 4a)
norm_top   global route  13     +11.3       0            +12.0     n/r       n/a    6,067.6   r22 (attempt 4a)
norm_top   placement     13     -33.2       -1,734.5     -57.9     n/a       n/a    5,307.1   r22 (attempt 4b)
norm_top   clock tree    13     -23.0       -37.2        +12.0     n/a       n/a    5,746.0   r22 (attempt 4b)
norm_top   global route  14     +10.5       0            +12.0     n/r       n/a    5,763.1   r22 (attempt 4b)
norm_top   route         9      +13.5       0            -16.9     n/r       1      5,763.1   r22 (extracted, flow)
norm_top   ECO           20     +27.1       0            +4.3      n/a       0      5,822.5   r22 (flow; 18 slew pins)
norm_top   placement     14     -35.7       -120.0       -57.7     n/a       n/a    5,341.4   r23 (attempt 5)
norm_top   clock tree    14     +11.2       0            +11.8     n/a       n/a    5,781.4   r23 (attempt 5)
norm_top   global route  15     +13.5       0            +11.7     n/r       n/a    5,814.6   r23 (attempt 5)
norm_top   route         10     -11.4       -20.9        -5.6      n/r       1      5,814.6   r23 (extracted, flow)
norm_top   ECO           21     +18.6       0            +1.5      n/a       0      5,867.8   r23 (flow; SS hold, 1 pin)
norm_lane  route         10     +29.8       0            +7.7      0         0      4,113.3   r24 (new machine, PASS)
norm_top   global route  16     -22.1       -158.3       +3.5      n/r       n/a    5,980.6   r24 (in_fire, stopped)
norm_top   placement     15     +17.9       0            -8.3      n/a       n/a    4,950.6   r24
norm_top   clock tree    15     -57.6       -481.6       +12.0     n/a       n/a    5,892.3   r24
norm_top   global route  17     +10.8       0            +12.0     n/r       n/a    5,963.5   r24
norm_top   route         11     -45.5       -1,122.1     -5.8      n/r       0      5,963.5   r24 (extracted, flow)
norm_top   ECO           22     +10.4       0            +3.7      n/a       0      5,999.5   r24 (flow; skew 121.7 ps)
norm_top   placement     16     +23.4       0            -8.3      n/a       n/a    5,025.3   r25 (first placement)
norm_top   clock tree    16     -79.5       -1,796.0     +11.9     n/a       n/a    6,015.8   r25 (first placement)
norm_top   global route  18     -56.3       -323.5       +11.7     n/r       n/a    6,053.4   r25 (slice 7 enable, stopped)
norm_top   placement     17     +21.5       0            -8.3      n/a       n/a    4,961.7   r25 (skid registers held)
norm_top   clock tree    17     -180.2      -5,758.4     +9.4      n/a       n/a    6,031.1   r25 (skid registers held)
norm_top   global route  19     -56.6       -230.1       +12.0     n/r       n/a    6,150.2   r25 (merge logic, stopped)
norm_top   placement     18     +20.4       0            -8.4      n/a       n/a    4,942.5   r25 (control registers held)
norm_top   clock tree    18     -76.4       -2,135.6     +12.0     n/a       n/a    5,850.8   r25
norm_top   global route  20     +10.8       0            +11.9     n/r       n/a    5,896.5   r25
norm_top   route         12     -78.5       -2,122.7     -0.9      n/r       1      5,896.5   r25 (extracted, flow)
norm_top   ECO           23     +10.2       0            +6.4      n/a       0      5,940.8   r25 (flow; skew 75.4 ps)
=========  ============  =====  ==========  ===========  ========  ========  =====  ========  ===========================

Area is standard-cell area without the memories. Overflow and DRC counts
start with global and detailed routing; n/r marks a figure that the run did
not record. Lane route rows 1, 3, 4, 5, 6 and 7 give sign-off's own figures (setup
at SS and hold at the worse of SS and FF on extracted parasitics), lane route
row 2 and the top's route rows the flow's extracted figures (hold at FF), and
the router checker's markers. The top's ECO rows are the ECO runs of runs
r15: run 9 with the flow's extracted figures, run 11 after its threshold swaps
with sign-off's figures (hold at the worst corner); runs 12 and 13 are the
ECO of runs/r16 after its reroute and after its swap session, with the flow's
extracted figures (hold at FF), and runs 14 and 15 the same for runs/r17,
runs 16 and 17 for runs/r18. ECO run 20 is runs/r22 after its repair and
reroute, and run 21 runs/r23's finished level after its slew rounds, both with
the flow's extracted figures (hold at FF; run 21 misses hold at SS by 7.0 ps),
and runs 22 and 23 the finished levels of runs/r24 and r25.
Clock-tree and global-route rows give the flow's figures with propagated
clocks, hold at FF.
