run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
tile_01_synthesis,tile,synthesis,,,,,,1423,10352,tile_01_synthesis.rst
tile_02_edge_rails,tile,detailed placement,-10.3,-22.1,-39.2,,,1579,10114,tile_02_edge_rails.rst
tile_03_placed,tile,detailed placement,-14.7,-32.2,-39.2,,,1586,10166,tile_03_placed.rst
