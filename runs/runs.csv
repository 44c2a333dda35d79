run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,die_area_um2,placed_area_um2,notes
sram-pin-access,sch_channel,global route,0.0,0.0,15.0,,,,,detailed route stopped at DRT-0073: 65 SRAM pins off the M4 tracks; slacks are the global-route estimate at the repair period
port-buffers,sch_channel,final + GDS,0.0,0.0,7.6,3,0,7569.5,4012.0,flow SS setup 51.5 and FF hold 7.6; sign-off quick failed electrical (port_buffers on 25 ports)
clock-balance-before,sch_top,final + GDS,0.0,0.0,11.6,,0,57853.4,38471.2,cfg_clk tree 150 to 158 ps against 342 ps on clk; 1065 hold buffers at the tree stage
ingress-clock-match-before,sch_ingress,final + GDS,,,,,0,6613.5,,ingress registers 21 ps after the channel's without the port driver (201.8 against 180.6 ps at SS)
all-levels,sch_channel,final + GDS,0.0,0.0,13.2,3,0,7614.3,4083.5,SS setup 26.2 (12.1 at 880 MHz); sign-off quick setup 26.7 and hold 13.5
all-levels,sch_ingress,final + GDS,0.0,0.0,10.6,0,0,6613.5,3489.5,SS setup 39.4 (29.4 at 880 MHz); sign-off quick setup 53.4 and hold 6.6; tree within 2.7 ps of the channel's
all-levels,sch_top,final + GDS,0.0,0.0,9.6,1,0,57853.4,38369.2,SS setup 60.1 (20.0 at 880 MHz); partition registers within -5 and +14 ps of the top's at SS
