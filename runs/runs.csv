level,run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit
tdf_slice,P1,place,50.7,0.0,-11.5,,,5407.6,da6e418
tdf_top,P2,place,20.7,0.0,-5.2,,,3725.5,3973c1d
tdf_slice,R1,final,-0.2,-0.2,6.3,0,9,6191,41aaa70
tdf_top,R2a,cts,-9.9,-20.3,5.9,,,,f1888c0
tdf_top,R2b,route,-18.8,-50.7,10.0,0,0,3306,f1888c0
tdf_top,R2c,final,14.7,0.0,4.9,0,0,3292,f1888c0
tdf_top,R3,route (stopped),3.5,0.0,-4.9,0,344,,f1888c0
tdf_slice,R4,final,10.5,0.0,3.6,0,2,6191,8556389
tdf_top,R4,route (stopped),-6.4,-75.3,10.0,0,55,,2aea760
tdf_top,R5,final,6.1,0.0,6.0,0,0,3302,72fb31f
tdf_slice,R6,final,3.1,0.0,4.7,0,0,6203,51ae0ae
tdf_top,R7,route (stopped),7.7,0.0,10.1,0,820,,17d944f
tdf_top,R8,final,4.6,0.0,6.0,0,0,3298,441830e
tdf_top,R9,final,8.2,0.0,3.0,0,0,3304,a1f8159
tdf_top,R10,eco,25.5,0.0,8.4,0,0,3311,42103ed
tdf_top,R11,eco,26.4,0.0,9.9,0,0,3311,a5f00dc
tdf_slice,C4,final,3.1,0.0,4.7,0,0,6203,a5f00dc
tdf_top,C4,eco,26.4,0.0,9.9,0,0,3311,a5f00dc
tdf_top,E1a,eco1,-6.2,-8.7,9.9,0,0,3318,uncommitted
tdf_top,E1b,eco1,25.9,0.0,9.6,0,,3318,c11056b
tdf_slice,C5,final,,,,,,,37c9134
tdf_top,C5,eco,,,,,,,37c9134
tdf_slice,C6,final,3.1,0.0,4.7,0,0,6203,e544e95
tdf_top,C6,eco,26.4,0.0,9.9,0,0,3311,e544e95
tdf_top,C6,eco1,25.9,0.0,9.6,0,0,3318,e544e95
tdf_slice,C7,final,3.1,0.0,4.7,0,0,6203,efa17ef
tdf_top,C7,eco,26.4,0.0,9.9,0,0,3311,efa17ef
tdf_top,C7,eco1,25.9,0.0,9.6,0,0,3318,efa17ef
tdf_slice,R12,final,4.5,0.0,6.2,0,0,,7f3fe74
tdf_slice,R13,final,1.4,0.0,4.6,0,0,6209,a525592
tdf_top,R14,final,22.6,0.0,-1.3,0,0,,a525592
tdf_top,R14,eco,40.7,0.0,8.7,0,0,3353,b023bbf
