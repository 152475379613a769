run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization,cells,slvt_share,record
slice-1,quarry_slice,place,87.5,0.0,,,,3455.4,0.456,24249,0.193,slice_first_placement.rst
slice-2,quarry_slice,place,55.5,0.0,,,,3468.2,0.458,24358,0.127,slice_first_placement.rst
top-1,quarry_mce,gpl entry checks failed,,,,,,,,,,top_first_placement.rst
top-2,quarry_mce,place with entry checks skipped,-8.1,-8.1,,,,4159.9,0.092,34784,0.008,top_first_placement.rst
ir-split-1,quarry_mce,grid-only IR at 1.25 times the virus estimate (04_place),,,,,,,,,,ir_split.rst
