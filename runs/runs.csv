run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part_try1_cts,2026-12-24,1758399,pob_part,cts,49.2,0.0,4.8,,,,runs/part_cts_planned.rst
part_try1_route,2026-12-24,1758399,pob_part,route (sign-off timing before the ECO),59.7,0.0,-0.9,0,0,9114,runs/part_cts_planned.rst
part_abstract_reach,2026-12-24,2e51bcd,pob_part,route (scratch top on the abstract),,,,0,0,,runs/part_abstract_open.rst
part_classes_try1,2026-12-24,5a17282,pob_part,classes on sign-off parasitics,59.9,0.0,-0.4,,,,runs/part_correlation.rst
part_base_signoff,2026-12-24,381c462,pob_part,signoff (whole),59.0,0.0,6.3,0,0,3425,runs/part_base_signoff.rst
