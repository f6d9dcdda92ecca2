run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,note
polarization_first_placement,xpic_polarization,placed,-2.260,-253.134,-0.550,691,,809859,9e6ea8b,RTL 51d075b; outline 1446.00 x 1111.32; ideal clocks; area is placed cells
