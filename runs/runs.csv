run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
tile_01_synthesis,tile,synthesis,,,,,,1423,10352,tile_01_synthesis.rst
tile_02_edge_rails,tile,detailed placement,-10.3,-22.1,-39.2,,,1579,10114,tile_02_edge_rails.rst
tile_03_placed,tile,detailed placement,-14.7,-32.2,-39.2,,,1586,10166,tile_03_placed.rst
tile_04_clock_tree,tile,global route,11.4,0,8.0,0,,1788,11790,tile_04_clock_tree.rst
tile_05_route_rules,tile,detailed route (stopped),,,,0,3,,,tile_05_route_rules.rst
tile_06_routed,tile,sign-off,6.9,0,-3.1,0,0,1781,11829,tile_06_routed.rst
tile_07_hold_margin,tile,sign-off,2.5,0,11.9,0,0,1859,12595,tile_07_hold_margin.rst
tile_08_track_outline,tile,sign-off,19.3,0,6.0,0,0,1853,12528,tile_08_track_outline.rst
top_01_floorplan,top,floorplan,,,,,,,6859,top_01_floorplan.rst
top_02_placement,top,detailed placement,-461.0,-13598.2,-13.8,,,1011,8017,top_02_placement.rst
top_03_register_port,top,detailed placement,-234.6,-3606.0,-14.8,,,1077,8298,top_03_register_port.rst
top_04_adders,top,detailed placement,-93.5,-93.5,-14.9,,,1160,8918,top_04_adders.rst
top_05_placed,top,detailed placement,-63.8,-353.0,-14.9,,,1292,9895,top_05_placed.rst
top_05_placed,top,placement repair,-0.8,-1.7,0.3,,,1299,9963,top_05_placed.rst
top_06_scan_route,top,detailed placement,-285.0,-8108.4,-9.0,,,,,top_06_scan_route.rst
top_06_scan_route,top,placement repair,-77.2,-674.0,1.7,,,,,top_06_scan_route.rst
top_06_scan_route,top,global route,-254.2,-13423.8,-57.8,0,,1684,12137,top_06_scan_route.rst
top_07_routed_tile,top,detailed placement,-60.6,-456.0,-10.6,,,,,top_07_routed_tile.rst
top_07_routed_tile,top,placement repair,-47.3,-352.4,0.3,,,,,top_07_routed_tile.rst
top_07_routed_tile,top,global route,-88.2,-312.7,10.0,0,,1832,13162,top_07_routed_tile.rst
top_07_routed_tile,top,detailed route (stopped),,,,0,9,,,top_07_routed_tile.rst
top_07_routed_tile,top,sign-off (partial),-173.1,-18420.0,-79.9,,12,1832,13162,top_07_routed_tile.rst
top_08_row_copies,top,placement repair,-44.5,-320.5,0.3,,,,,top_08_row_copies.rst
top_08_row_copies,top,global route,-102.9,-781.9,,0,,,,top_08_row_copies.rst
top_08_row_copies,top,sign-off (partial),-13.6,,-7.2,,0,1837,12853,top_08_row_copies.rst
tile_09_trunk_tree,tile,sign-off,15.9,0,14.1,0,1,1851,12456,tile_09_trunk_tree.rst
top_09_clock_trunk,top,placement repair,1.7,0,32.2,,,,,top_09_clock_trunk.rst
top_09_clock_trunk,top,global route,11.9,0,,0,,,,top_09_clock_trunk.rst
top_09_clock_trunk,top,sign-off,-34.6,-487.7,-19.9,,0,1696,11378,top_09_clock_trunk.rst
top_09_clock_trunk,top,ECO (partial sign-off),0.3,0,5.9,,0,,,top_09_clock_trunk.rst
top_09_tile_models,top,tile model comparison,-34.6,,-19.9,,,,,top_09_tile_models.rst
top_10_outline,top,placement repair,-2.2,-6.1,0.2,,,,,top_10_outline.rst
top_10_outline,top,global route,49.6,0,10.0,0,,1742,11730,top_10_outline.rst
tile_10_cut_keepout,tile,sign-off,16.0,0,19.6,0,0,1851,12453,tile_10_cut_keepout.rst
top_11_ten_chains,top,global route,47.0,0,10.0,0,,,11731,top_11_ten_chains.rst
top_11_ten_chains,top,sign-off,54.8,0,4.3,0,0,1742,11731,top_11_ten_chains.rst
top_12_clean_rebuild,top,sign-off,56.0,0,2.6,0,0,1742,11730,top_12_clean_rebuild.rst
top_13_eco_hold_margin,top,sign-off,56.0,0,10.1,0,0,1745,11755,top_13_eco_hold_margin.rst
top_14_clean_eco_margin,top,sign-off,56.0,0,10.1,0,0,1745,11755,top_14_clean_eco_margin.rst
top_15_clean_shared_scripts,top,sign-off,56.0,0,10.1,0,0,1745,11755,top_15_clean_shared_scripts.rst
top_16_rev2_eco,top,sign-off,46.0,0,10.2,0,0,1770,12006,top_16_rev2_eco.rst
top_17_rtl_mends,top,sign-off,48.8,0,9.8,0,0,1737,11682,top_17_rtl_mends.rst
top_18_abutment_straps,top,sign-off,48.8,0,9.8,0,0,1737,11682,top_18_abutment_straps.rst
