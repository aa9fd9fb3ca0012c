run,date,commit,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,utilization_pct,start_utilization_pct
place-r1-lane,2026-12-25,18cfec1,swi_lane,6_place,-44.7,-65.1,-7.7,-,-,-,-,-
place-r1-top,2026-12-25,1510dbf,rorqual_swi,6_place,-577.6,-92275.8,40.4,-,-,-,-,-
place-r2-lane,2026-12-25,82fb321,swi_lane,6_place,47.8,0.0,-7.7,-,-,3104,65.6,-
place-r2-top,2026-12-25,82fb321,rorqual_swi,6_place,12.0,0.0,48.3,-,-,9296,56.0,-
route-r1-lane,2026-12-25,68fe466,swi_lane,10_final,30.2,0.0,3.6,1,0,-,61.8,-
route-r2-top,2026-12-25,5e778b9,rorqual_swi,10_final,-14.2,-221.6,8.5,0,0,-,-,-
route-r3-lane,2026-12-25,00e8459,swi_lane,10_final,6.5,0.0,13.7,0,0,3345,65.1,-
route-r3-top,2026-12-25,00e8459,rorqual_swi,10_final,12.1,0.0,15.1,0,0,10254,59.3,-
route-r4-lane,2026-12-25,1a075e6,swi_lane,10_final,27.1,0.0,15.3,0,0,3383,65.3,-
route-r4-top,2026-12-25,1a075e6,rorqual_swi,10_final,12.7,0.0,8.9,0,0,10584,58.1,-
route-r5-lane,2026-12-25,242e115,swi_lane,10_final,27.1,0.0,15.3,0,0,3383,65.3,-
route-r5-top,2026-12-25,242e115,rorqual_swi,10_final,-3.1,-9.0,-90.3,0,0,10664,58.1,-
signoff-lane-r1,2026-12-25,1a075e6,swi_lane,signoff,38.2,0.0,14.3,0,0,3383,-,-
route-r6-lane,2026-12-25,1865d5b,swi_lane,10_final,27.1,0.0,15.3,0,0,3383,65.3,-
route-r6-top,2026-12-25,1865d5b,rorqual_swi,10_final,13.1,0.0,4.7,0,0,10648,58.1,-
route-r7-lane,2026-12-25,fbe6167,swi_lane,10_final,42.0,0.0,15.1,0,0,3413,65.5,-
route-r7-top,2026-12-25,fbe6167,rorqual_swi,10_final,12.5,0.0,6.7,0,0,10844,58.2,-
route-r8-lane,2026-12-25,fbe6167+,swi_lane,10_final,32.7,0.0,15.2,0,0,3413,65.5,-
route-r8-top,2026-12-25,fbe6167+,rorqual_swi,10_final,-137.0,-50964.1,-17.4,0,0,11082,58.4,-
route-r9-lane,2026-12-25,8888c4e,swi_lane,10_final,48.7,0.0,15.3,0,0,3431,65.6,-
route-r9-top,2026-12-25,8888c4e,rorqual_swi,10_final,9.5,0.0,11.2,0,0,10867,58.2,-
route-r10-lane,2026-12-25,7c572ae,swi_lane,10_final,48.7,0.0,15.3,0,0,3431,65.6,61.8
route-r10-top,2026-12-25,7c572ae,rorqual_swi,10_final,30.9,0.0,15.0,0,0,10790,58.2,54.4
grt-r11a-top,2026-12-25,2714037,rorqual_swi,6_place,-,-,-,-,-,-,-,62.2
grt-r11b-top,2026-12-25,68c32be,rorqual_swi,8_grt,-524.9,-,-25.6,7239,-,-,-,62.2
grt-r11c-top,2026-12-25,68c32be,rorqual_swi,8_grt,-687.9,-,-20.7,6967,-,-,-,61.2
grt-r11d-top,2026-12-25,5fe579a,rorqual_swi,8_grt,-14.1,-,14.0,0,-,-,-,60.2
route-r12-lane,2026-12-26,3360729,swi_lane,10_final,36.8,0.0,15.4,0,0,3390,67.7,64.0
route-r12-top,2026-12-26,3360729,rorqual_swi,10_final,31.4,0.0,14.0,0,0,10544,64.1,60.2
route-r13-lane,2026-12-26,33756d5,swi_lane,10_final,36.8,0.0,15.4,0,0,3390,67.7,64.0
route-r13-top,2026-12-26,33756d5,rorqual_swi,10_final,32.7,0.0,2.8,0,0,10210,63.9,60.2
route-r14-top,2026-12-26,-,rorqual_swi,10_final,30.9,0.0,9.5,0,0,-,-,60.2
route-r15-lane,2026-12-26,cf4faf4,swi_lane,10_final,36.8,0.0,15.4,0,0,3390,67.7,64.0
route-r15-top,2026-12-26,cf4faf4,rorqual_swi,10_final,20.8,0.0,15.1,0,0,10836,64.3,60.2
route-r16-top,2026-12-26,-,rorqual_swi,10_final,20.7,0.0,14.4,0,0,10846,64.3,60.2
route-r17-lane,2026-12-26,710c28f,swi_lane,10_final,36.8,0.0,15.4,0,0,3390,67.7,64.0
route-r17-top,2026-12-26,710c28f,rorqual_swi,10_final,21.9,0.0,15.1,0,0,10836,64.3,60.2
eco-r1-top,2026-12-26,682789c,rorqual_swi,10_final,15.9,0.0,12.4,-,0,-,64.3,60.2
eco-r2-top,2026-12-26,27a83b9,rorqual_swi,10_final,15.8,0.0,12.3,0,0,10862,64.3,60.2
route-r18-lane,2026-12-26,-,swi_lane,10_final,30.4,0.0,15.2,0,0,-,-,64.0
route-r18-top,2026-12-26,-,rorqual_swi,10_final,-12.1,-123.6,15.0,0,0,-,-,60.2
route-r19-top,2026-12-26,-,rorqual_swi,10_final,-11.5,-177.5,15.0,0,0,-,-,60.2
route-r20-lane,2026-12-26,-,swi_lane,10_final,31.2,0.0,15.1,0,0,-,-,64.0
route-r20-top,2026-12-26,-,rorqual_swi,10_final,-101.4,-22205.0,15.1,0,0,-,-,60.2
route-r21-top,2026-12-26,6193e84,rorqual_swi,10_final,11.5,0.0,15.1,0,0,-,-,60.2
route-r22-lane,2026-12-26,7962f7c,swi_lane,10_final,41.7,0.0,15.1,0,0,3495,68.3,64.0
route-r22-top,2026-12-26,7962f7c,rorqual_swi,10_final,18.7,0.0,13.9,0,0,-,-,60.2
route-r23-lane,2026-12-27,ba1acc5,swi_lane,10_final,41.7,0.0,15.1,0,0,3495,68.3,64.0
route-r23-top,2026-12-27,ba1acc5,rorqual_swi,10_final,18.2,0.0,9.4,0,0,10789,64.3,60.2
route-r24c1-top,2026-12-27,57939d4,rorqual_swi,10_final,9.0,0.0,5.5,0,0,-,-,60.2
route-r24c2-top,2026-12-27,2e6954c,rorqual_swi,10_final,26.7,0.0,4.8,0,0,-,-,60.2
route-r24c3-lane,2026-12-27,810c7dd,swi_lane,10_final,39.3,0.0,15.4,0,0,3506,68.4,64.0
route-r24c3-top,2026-12-27,810c7dd,rorqual_swi,10_final,18.2,0.0,15.2,0,0,11440,64.7,60.2
route-r24-lane,2026-12-27,11399c6,swi_lane,10_final,39.3,0.0,15.4,0,0,3506,68.4,64.0
route-r24-top,2026-12-27,11399c6,rorqual_swi,10_final,6.2,0.0,15.4,0,0,11847,65.0,60.2
route-r25-lane,2026-12-27,b36d622,swi_lane,10_final,31.7,0.0,15.1,0,0,3457,68.2,64.0
route-r25-top,2026-12-27,b36d622,rorqual_swi,10_final,24.4,0.0,4.5,0,0,11466,64.7,60.2
