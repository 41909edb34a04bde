run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,commit
tile-base,rast_tile,detailed placement (trial),0.884,0,0.287 (ideal clock),,,593483,411dc5a
top-base,rast_top,detailed placement (trial; scan limit raised to 2200),-0.063,-0.128,-0.405 (ideal clock),,,8114674,411dc5a
tile-lead,rast_tile,final (sign-off),0.267,0,-0.015,0,0,593483,72ebca2
tile-lead-eco1,rast_tile,eco (stopped in detailed route DRT-1010),0.377 (flow),0,0.044 (flow),0,,593483,0f77f7f
tile-lead-eco2,rast_tile,eco (sign-off routing failed),0.377 (flow),0,0.044 (flow),0,9894 router markers,593483,0f77f7f
tile-lead-eco,rast_tile,final+eco (SIGNOFF PASS),0.385,0,0.032,0,0,593483,b62369f
top-lead-cts1,rast_top,cts (SRAM read path -0.188),-0.19 (placement RC),,-0.02 (placement RC),,,8114674,uncommitted hook
top-lead-cts2,rast_top,cts,-0.03 (placement RC),,-0.09 (placement RC),,,8114674,dfbaa2a
top-lead-grt1,rast_top,global route (stopped),,,,7116,,8114674,dfbaa2a
top-lead-grt2,rast_top,global route (stopped),,,,3057,,8114674,b62369f
top-lead-grt3,rast_top,global route with -allow_congestion (GRT-0116),,,,3157,,8114674,b62369f
