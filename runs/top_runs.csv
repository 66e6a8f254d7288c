run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
top_01_floorplan,top,floorplan,,,,,,,6859,top_01_floorplan.rst
top_02_placement,top,detailed placement,-461.0,-13598.2,-13.8,,,1011,8017,top_02_placement.rst
top_03_register_port,top,detailed placement,-234.6,-3606.0,-14.8,,,1077,8298,top_03_register_port.rst
top_04_adders,top,detailed placement,-93.5,-93.5,-14.9,,,1160,8918,top_04_adders.rst
top_05_placed,top,detailed placement,-63.8,-353.0,-14.9,,,1292,9895,top_05_placed.rst
top_05_placed,top,placement repair,-0.8,-1.7,0.3,,,1299,9963,top_05_placed.rst
