run,stage,wns_ps,tns_ps,hold_ff_ps,overflow,drc,area_um2,record
pnr_01,2_1_floorplan (stopped),,,,,,,pnr_01_reset_pins.rst
pnr_02,2_3_regions (stopped),,,,,,,pnr_02_regions.rst
pnr_03,3_4_detail_place,13.2,0.0,-6.0,0.096,,11313,pnr_03_corners.rst
pnr_04,3_4_detail_place,41.1,0.0,-14.6,0.099,,11284,pnr_03_corners.rst
pnr_05,3_4_detail_place,27.4,0.0,-14.6,0.099,,11284,pnr_04_fences.rst
pnr_06,3_4_detail_place,41.1,0.0,-14.6,0.099,,11284,pnr_04_fences.rst
pnr_check_unconstrained,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_unmatched,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_macro,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_supply,2_6_pdn (stopped),,,,,,,pnr_flow_checks.rst
