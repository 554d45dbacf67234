run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-24-trial-placement,7beb601,3_3_place_gp,-1.56,-167.06,,0,,667514,movable area; C13-C14 tap update short; fixed in 572ab16
