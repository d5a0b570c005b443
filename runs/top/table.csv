run,stage,partition,spine_um,regions,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2
before,global route,stand-in,40,none,27.8,0,,159,,
hier,global route,stand-in,40,none,-131.6,-651.0,,8508,,4327
regions at row channels,global route,stand-in,40,29 um,-138.2,-3522.2,,26829,,4513
regions at inner ends,global route,stand-in,40,29 um,-339.4,-10941.6,,30466,,4430
inner ends density 0.30,global route,stand-in,40,48 um,-276.5,-13344.1,,36468,,4520
trial 56,global route,stand-in,56,21 um,13.2,0,,62,,4447
scan 56,global route,stand-in,56,24 um,-35.4,-144.1,,709,,5108
views 40,global route,views,40,24 um,-219.1,-26341.4,,51387,,5374
views 56,global route,views,56,24 um,-22.6,-361.0,,256,,5433
tree without gate copies,clock tree,views,56,24 um,-77.3,-893.5,10.0,,,
tree with gate copies,clock tree,views,56,24 um,-6.8,-6.8,10.1,,,
repaired global route,global route,views,56,24 um,-47.9,-265.6,10.7,124,,
routed and repaired,detailed route,views,56,24 um,-21.2,-32.2,10.0,0,0,6975
final tree,clock tree,views,56,24 um,13.5,0,10.3,,,
final global route,global route,views,56,24 um,0.3,0,10.6,348,,
final routed,detailed route,views,56,24 um,16.2,0,10.1,0,0,6941
