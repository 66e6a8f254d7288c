run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
tile_01_synthesis,tile,synthesis,,,,,,1423,10352,tile_01_synthesis.rst
tile_02_edge_rails,tile,detailed placement,-10.3,-22.1,-39.2,,,1579,10114,tile_02_edge_rails.rst
tile_03_placed,tile,detailed placement,-14.7,-32.2,-39.2,,,1586,10166,tile_03_placed.rst
tile_04_clock_tree,tile,global route,11.4,0,8.0,0,,1788,11790,tile_04_clock_tree.rst
tile_05_route_rules,tile,detailed route (stopped),,,,0,3,,,tile_05_route_rules.rst
tile_06_routed,tile,sign-off,6.9,0,-3.1,0,0,1781,11829,tile_06_routed.rst
tile_07_hold_margin,tile,sign-off,2.5,0,11.9,0,0,1859,12595,tile_07_hold_margin.rst
tile_08_track_outline,tile,sign-off,19.3,0,6.0,0,0,1853,12528,tile_08_track_outline.rst
