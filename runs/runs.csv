run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
rxfe_trib_place,rxfe_trib,place,-2.95,-24.52,-3.42,,,5169.2,40906,ecf55f1
rxfe_trib_cts,rxfe_trib,cts,-1.32,-1.45,10.02,,,5325.0,42365,ecf55f1-dirty
rxfe_trib_grt,rxfe_trib,grt,-1.62,-3.16,10.00,0,,5338.0,42504,ecf55f1-dirty
