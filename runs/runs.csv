run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part_try1_cts,2026-12-24,1758399,pob_part,cts,49.2,0.0,4.8,,,,runs/part_cts_planned.rst
part_try1_route,2026-12-24,1758399,pob_part,route (sign-off timing before the ECO),59.7,0.0,-0.9,0,0,9114,runs/part_cts_planned.rst
part_abstract_reach,2026-12-24,2e51bcd,pob_part,route (scratch top on the abstract),,,,0,0,,runs/part_abstract_open.rst
part_classes_try1,2026-12-24,5a17282,pob_part,classes on sign-off parasitics,59.9,0.0,-0.4,,,,runs/part_correlation.rst
part_base_signoff,2026-12-24,381c462,pob_part,signoff (whole),59.0,0.0,6.3,0,0,3425,runs/part_base_signoff.rst
top_cts_taps,2026-12-24,a645ce9,pob_top,cts (clusters on the spine taps),,,,,,,runs/top_clock_structure.rst
top_cts_trunk,2026-12-24,a645ce9,pob_top,cts (clusters on their own trunk),50.1,0.0,11.3,,,,runs/top_clock_structure.rst
top_correlation,2026-12-24,a645ce9,pob_top,timing on sign-off parasitics (gc1_crd[0]),126.8,,,,,,runs/top_correlation.rst
top_route_ndr_wide,2026-12-24,7878f25,pob_top,route (0.16 um trunk rule),,,,38,12,,runs/top_clock_structure.rst
top_route_planned,2026-12-24,7878f25,pob_top,route (sign-off timing before the ECO),45.3,0.0,-13.0,25,0,,runs/top_eco_clock.rst
top_eco1,2026-12-24,8ca1323,pob_top,eco round 1 (sign-off timing),-15.7,,13.5,,0,,runs/top_eco_clock.rst
top_final_signoff,2026-12-24,3fd3107,pob_top,signoff (whole; ECO 3),-7.7,-7.7,,25,,,runs/top_eco_clock.rst
