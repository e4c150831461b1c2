run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part-sizing,2026-12-23,1581dda,pob_part,synth,,,,,,,runs/part-nb-sizing.rst
part-place-nb32,2026-12-23,1581dda,pob_part,place,34.9,0.0,,,,,runs/part-nb-sizing.rst
part-dr8-dense-pins,2026-12-23,f767596,pob_part,groute,,,,5,,16221.4,runs/part-north-pins.rst
pob_part_timing-dense-pins,2026-12-23,f767596,pob_part,signoff,-4.7,-64.6,7.3,,,16221.4,runs/part-first-signoff.rst
pob_part_timing2,2026-12-23,f767596,pob_part,signoff,3.2,0.0,7.3,,,16221.4,runs/part-first-signoff.rst
pob_part_full,2026-12-23,f767596,pob_part,signoff,3.2,0.0,7.3,,0,16221.4,runs/part-first-signoff.rst
pob_part_rec,2026-12-23,0853c94,pob_part,signoff,3.2,0.0,7.3,,0,16221.4,runs/part-first-signoff.rst
pob_part-base-dense-pins,2026-12-24,e71559e,pob_part,signoff,3.2,0.0,7.3,,0,16221.4,runs/part-first-signoff.rst
top-groute-band16,2026-12-24,be898f8,pob_top,groute,,,,6366,,,runs/top-south-band.rst
top-route-own-abstract,2026-12-24,be898f8,pob_top,route,,,,,10580,,runs/top-notched-abstract.rst runs/part-north-pins.rst
top-route-band23.76,2026-12-24,be898f8,pob_top,route,5.6,0.0,-9.7,,0,173487.5,runs/top-south-band.rst
top-flat-first,2026-12-24,be898f8,block,flat,-66.8,-1501.5,-57.5,,,173487.5,runs/top-flat-timing.rst
pob_top_full,2026-12-24,085bda4,pob_top,signoff,,,-11.6,,,173487.5,runs/top-first-whole-signoff.rst runs/top-port-buffers.rst runs/top-notched-abstract.rst runs/top-centre-channel.rst
top-groute-centre8.208,2026-12-24,f287843,pob_top,groute,,,,2,,173487.5,runs/top-centre-channel.rst
top-route-m4-notches,2026-12-24,f287843,pob_top,route,,,,,1776,,runs/top-notched-abstract.rst
part-dr8-spread-pins,2026-12-24,f287843,pob_part,groute,,,,7,,16221.4,runs/part-north-pins.rst
pob_part-base-spread-pins,2026-12-24,f287843,pob_part,signoff,4.6,0.0,6.0,,0,16221.4,runs/part-north-pins.rst
top-route-centre9.936,2026-12-24,7eba424,pob_top,route,13.9,0.0,9.4,,0,173733.9,runs/top-centre-channel.rst runs/top-port-buffers.rst
top-groute-band23.76-buffers,2026-12-24,93e0119,pob_top,groute,,,,3,,173733.9,runs/top-south-band.rst
signoff-routing-band23.76,2026-12-24,93e0119,pob_top,signoff,,,,,133,173733.9,runs/top-notched-abstract.rst
top-route-band25.92,2026-12-24,93e0119,pob_top,route,21.5,0.0,-0.7,25,0,176366.2,runs/top-south-band.rst
pob_top_timing,2026-12-24,93e0119,pob_top,signoff,22.1,0.0,-8.2,,,176366.2,runs/top-first-whole-signoff.rst runs/top-port-buffers.rst
top-eco-band25.92,2026-12-24,93e0119,pob_top,eco,17.8,0.0,16.6,,0,176366.2,runs/top-first-whole-signoff.rst
pob_top-base,2026-12-24,93e0119,pob_top,signoff,21.8,0.0,16.4,,125,176366.2,runs/top-first-whole-signoff.rst runs/top-notched-abstract.rst
pob_part-base,2026-12-24,93e0119,pob_part,signoff,21.0,0.0,5.9,,0,16221.4,runs/part-north-pins.rst
top-flat-base,2026-12-24,93e0119,block,flat,-58.8,-979.2,-39.9,,,176366.2,runs/top-flat-timing.rst
part_try1_cts,2026-12-24,1758399,pob_part,cts,49.2,0.0,4.8,,,,runs/part_cts_planned.rst
part_try1_route,2026-12-24,1758399,pob_part,route (sign-off timing before the ECO),59.7,0.0,-0.9,0,0,9114,runs/part_cts_planned.rst
part_abstract_reach,2026-12-24,2e51bcd,pob_part,route (scratch top on the abstract),,,,0,0,,runs/part_abstract_open.rst
part_classes_try1,2026-12-24,5a17282,pob_part,classes on sign-off parasitics,59.9,0.0,-0.4,,,,runs/part_correlation.rst
part_base_signoff,2026-12-24,381c462,pob_part,signoff (whole),59.0,0.0,6.3,0,0,3425,runs/part_base_signoff.rst
part_final_route1,2026-12-24,03aed91,pob_part,route (global route stopped),,,,,,16221.4,runs/part-final-first.rst
part_final_dr8,2026-12-24,4ebe31f,pob_part,groute (DR-8 check failed),21.5,0.0,6.2,14,0,16221.4,runs/part-final-first.rst
part_final_pins,2026-12-24,4927c13,pob_part,route (pins not the base's),5.5,0.0,6.3,4,0,16221.4,runs/part-final-first.rst
pob_part_timing_final,2026-12-24,3899877,pob_part,signoff (--only slack and electrical before the ECO),55.8,0.0,-0.1,2,,16221.4,runs/part-final-first.rst
pob_part-final,2026-12-24,3899877,pob_part,signoff (whole),55.9,0.0,5.0,2,0,16221.4,runs/part-final-first.rst
top_cts_taps,2026-12-24,a645ce9,pob_top,cts (clusters on the spine taps),,,,,,,runs/top_clock_structure.rst
top_cts_trunk,2026-12-24,a645ce9,pob_top,cts (clusters on their own trunk),50.1,0.0,11.3,,,,runs/top_clock_structure.rst
top_correlation,2026-12-24,a645ce9,pob_top,timing on sign-off parasitics (gc1_crd[0]),126.8,,,,,,runs/top_correlation.rst
top_route_ndr_wide,2026-12-24,7878f25,pob_top,route (0.16 um trunk rule),,,,38,12,,runs/top_clock_structure.rst
top_route_planned,2026-12-24,7878f25,pob_top,route (sign-off timing before the ECO),45.3,0.0,-13.0,25,0,,runs/top_eco_clock.rst
top_eco1,2026-12-24,8ca1323,pob_top,eco round 1 (sign-off timing),-15.7,,13.5,,0,,runs/top_eco_clock.rst
top_final_signoff,2026-12-24,3fd3107,pob_top,signoff (whole; ECO 3),-7.7,-7.7,,25,,,runs/top_eco_clock.rst
top-base-p1,2026-12-24,b682ab2,pob_top,route (clusters balanced on global routes; sign-off timing),8.8,0.0,4.1,36,0,176366.2,runs/top_grt_balance.rst
top-base-p2,2026-12-24,b682ab2,pob_top,eco (clock kept; sign-off timing),18.0,0.0,15.1,,0,176366.2,runs/top_grt_balance.rst
top-base-p3,2026-12-24,b682ab2,pob_top,eco (clock balanced on sign-off wires; sign-off timing),33.4,0.0,15.1,,0,176366.2,runs/top_grt_balance.rst
top-flat-base-p3,2026-12-24,b682ab2,block,flat (after the ECO with clock balance),59.0,0.0,7.4,,,176366.2,runs/top_grt_balance.rst
top-final-p1,2026-12-24,b682ab2,pob_top,route (final revision; sign-off timing),13.3,0.0,10.8,75,0,176366.2,runs/top_grt_balance.rst
top-flat-final-p1,2026-12-24,b682ab2,block,flat (final revision before its ECO),14.3,0.0,-14.5,,,176366.2,runs/top_grt_balance.rst
top-final-p2,2026-12-24,b682ab2,pob_top,eco (final revision; clock balanced on sign-off wires; sign-off timing),17.6,0.0,13.2,,0,176366.2,runs/top_grt_balance.rst
top-flat-final-p2,2026-12-24,b682ab2,block,flat (final revision after its ECO),17.7,0.0,8.0,,,176366.2,runs/top_grt_balance.rst
make-signoff/pob_part-base,2026-12-24,a8b7c91,pob_part,signoff (whole; make signoff),59.0,0.0,6.3,,0,16221.4,runs/make-signoff-a8b7c91.rst
make-signoff/pob_part-final,2026-12-24,a8b7c91,pob_part,signoff (whole; make signoff),55.9,0.0,5.0,,0,16221.4,runs/make-signoff-a8b7c91.rst
make-signoff/pob_top-base,2026-12-24,a8b7c91,pob_top,signoff (whole; stopped while drc ran),,,,,,176366.2,runs/make-signoff-a8b7c91.rst
make-signoff/pob_top-final,2026-12-24,a8b7c91,pob_top,signoff (whole; stopped while drc ran),,,,,,176366.2,runs/make-signoff-a8b7c91.rst
verify-part-base,2026-12-25,6a01f46,pob_part,signoff (whole; make signoff's layout),59.0,0.0,6.3,,0,16221.4,runs/make-signoff-a8b7c91.rst
verify-part-final,2026-12-25,9a90993,pob_part,signoff (whole; make signoff's layout),55.9,0.0,5.0,,0,16221.4,runs/make-signoff-a8b7c91.rst
verify-top-base,2026-12-25,9a90993,pob_top,signoff (whole; make signoff's layout),33.4,0.0,15.1,,0,176366.2,runs/make-signoff-a8b7c91.rst
verify-top-base/flat,2026-12-25,9a90993,block,flat,59.0,0.0,7.4,,,,runs/make-signoff-a8b7c91.rst
so/top-final-frozen,2026-12-25,9a90993,pob_top,signoff (--only frozen; make signoff's final top of a8b7c91),,,,,,176366.2,runs/top-final-pins-feeds.rst
top-route VARIANT=final (base pins),2026-12-25,b21441e,pob_top,route,10.6,0.0,10.4,29,0,176366.2,runs/top-final-pins-feeds.rst
so/pob_top-final-parasitics-1,2026-12-25,b21441e,pob_top,signoff (--only slack+electrical; electrical failed),,,,,,176366.2,runs/top-final-pins-feeds.rst
signoff/pob_top-final-3,2026-12-25,b21441e,pob_top,signoff (whole; stopped after electrical failed),,,,,,176366.2,runs/top-final-pins-feeds.rst
signoff/pob_top-final-4,2026-12-25,b21441e,pob_top,signoff (whole; BUFx24 trunk driver; stopped after electrical failed),,,,,,176366.2,runs/top-final-pins-feeds.rst
top-route VARIANT=final (feed step 200 um),2026-12-25,b21441e,pob_top,route,-8.6,-132.2,-11.7,24,0,176366.2,runs/top-final-pins-feeds.rst
so/pob_top-final-parasitics-3,2026-12-25,b21441e,pob_top,signoff (--only slack+electrical),22.0,0.0,4.4,,,176366.2,runs/top-final-pins-feeds.rst
top-eco VARIANT=final (feed step 200 um),2026-12-25,b21441e,pob_top,eco,0.7,0.0,11.7,,0,176366.2,runs/top-final-pins-feeds.rst
signoff/pob_top-final-5,2026-12-25,a91668a,pob_top,signoff (whole; clocks failed: port skew at FF),11.4,0.0,11.5,,0,176366.2,runs/top-final-pins-feeds.rst
signoff/pob_top-final-5/flat,2026-12-25,a91668a,block,flat,17.5,0.0,8.0,,,,runs/top-final-pins-feeds.rst
top-eco VARIANT=final (leaf bypass),2026-12-25,a91668a,pob_top,eco,0.7,0.0,11.7,,0,176366.2,runs/top-final-pins-feeds.rst
signoff/pob_top-final-6,2026-12-25,a91668a,pob_top,signoff (whole; SIGNOFF PASS),10.2,0.0,11.5,,0,176366.2,runs/top-final-pins-feeds.rst
make-signoff-7cf03fa/pob_part-base,2026-12-25,7cf03fa,pob_part,signoff (whole; make signoff; SIGNOFF PASS),59.0,0.0,6.3,,0,16221.4,runs/make-signoff-7cf03fa.rst
make-signoff-7cf03fa/pob_part-final,2026-12-25,7cf03fa,pob_part,signoff (whole; make signoff; SIGNOFF PASS),55.9,0.0,5.0,,0,16221.4,runs/make-signoff-7cf03fa.rst
make-signoff-7cf03fa/pob_top-base,2026-12-25,7cf03fa,pob_top,signoff (whole; make signoff; SIGNOFF PASS),33.4,0.0,15.1,,0,176366.2,runs/make-signoff-7cf03fa.rst
make-signoff-7cf03fa/pob_top-final,2026-12-25,7cf03fa,pob_top,signoff (whole; make signoff; SIGNOFF PASS),10.2,0.0,11.5,,0,176366.2,runs/make-signoff-7cf03fa.rst
make-signoff-7cf03fa/base-flat,2026-12-25,7cf03fa,block,flat (insertion missed),59.0,0.0,7.4,,,,runs/make-signoff-7cf03fa.rst
make-signoff-7cf03fa/final-flat,2026-12-25,7cf03fa,block,flat (insertion missed),17.5,0.0,8.0,,,,runs/make-signoff-7cf03fa.rst
so/top-eco1-function,2026-12-25,a42892e,pob_top,signoff (--only lock+design+bench+coverage+mutants; SIGNOFF PARTIAL),,,,,,,runs/eco1-function.rst
so/part-eco1-function,2026-12-25,a42892e,pob_part,signoff (--only lock+design+bench+coverage+mutants; SIGNOFF PARTIAL),,,,,,,runs/eco1-function.rst
pob_part-eco1 (ECO stage),2026-12-25,9fcc3f1,pob_part,eco,19.5,0.0,6.8,,0,16221.4,runs/eco1-part.rst
pob_part-eco1,2026-12-25,ff09670,pob_part,signoff (whole; SIGNOFF FAIL on record alone),22.8,0.0,5.0,,0,16221.4,runs/eco1-part.rst
pob_part-eco1-2,2026-12-25,ff09670,pob_part,signoff (whole; --record; SIGNOFF PASS),22.8,0.0,5.0,,0,16221.4,runs/eco1-part.rst
eco1-flat,2026-12-25,ae32b3b,block,flat (insertion missed),19.8,0.0,8.0,,,,runs/eco1-flat-scan.rst
pob_top-eco1 (ECO stage),2026-12-25,36566f5,pob_top,eco,1.7,0.0,11.7,,0,176366.2,runs/eco1-top.rst
pob_top-eco1 (first whole run),2026-12-25,ff09670,pob_top,signoff (whole; stopped after equiv failed on 17 registers),,,,,,176366.2,runs/eco1-top.rst
pob_top-eco1-frozen2,2026-12-25,36566f5,pob_top,signoff (--only frozen; 7 of 7),,,,,,176366.2,runs/eco1-top.rst
pob_top-eco1,2026-12-25,b52b6aa,pob_top,signoff (whole; frozen failed on the except list; drc running at the record),11.9,0.0,11.5,,,176366.2,runs/eco1-top.rst
pob_top-eco1-2,2026-12-25,3b3ac89,pob_top,signoff (whole; --record; SIGNOFF PASS),11.9,0.0,11.5,,0,176366.2,runs/eco1-top.rst
make-signoff-8e2d24f,2026-12-25,8e2d24f,block,make signoff final eco1 (stopped: eco1 top laid out anew over the ECO layout by the picture rule),,,,,,,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/pob_part-final,2026-12-26,8892e4d,pob_part,signoff (whole; make signoff; SIGNOFF PASS),55.9,0.0,5.0,,0,16221.4,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/pob_top-final,2026-12-26,8892e4d,pob_top,signoff (whole; make signoff; SIGNOFF PASS),10.2,0.0,11.5,,0,176366.2,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/pob_part-eco1,2026-12-26,8892e4d,pob_part,signoff (whole; make signoff; SIGNOFF PASS),22.8,0.0,5.0,,0,16221.4,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/pob_top-eco1,2026-12-26,8892e4d,pob_top,signoff (whole; make signoff; SIGNOFF PASS),11.9,0.0,11.5,,0,176366.2,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/final-flat,2026-12-26,8892e4d,block,flat (insertion missed),17.5,0.0,8.0,,,,runs/make-signoff-8892e4d.rst
make-signoff-8892e4d/eco1-flat,2026-12-26,8892e4d,block,flat (insertion missed),19.8,0.0,8.0,,,,runs/make-signoff-8892e4d.rst
make-signoff-102e26d/pob_part-base,2026-12-26,102e26d,pob_part,signoff (whole; make signoff; SIGNOFF PASS),41.6,0.0,7.0,,0,,runs/make-signoff-102e26d.rst
make-signoff-102e26d/pob_part-final,2026-12-26,102e26d,pob_part,signoff (whole; make signoff; SIGNOFF PASS),23.7,0.0,8.6,,0,,runs/make-signoff-102e26d.rst
make-signoff-102e26d/pob_top-base,2026-12-26,102e26d,pob_top,signoff (whole; make signoff; SIGNOFF PASS),37.9,0.0,15.3,,0,,runs/make-signoff-102e26d.rst
make-signoff-102e26d/pob_top-final,2026-12-26,102e26d,pob_top,signoff (whole; make signoff; SIGNOFF PASS),8.7,0.0,6.6,,0,,runs/make-signoff-102e26d.rst
make-signoff-102e26d/base-flat,2026-12-26,102e26d,block,flat (insertion missed),56.1,0.0,7.0,,,,runs/make-signoff-102e26d.rst
make-signoff-102e26d/final-flat,2026-12-26,102e26d,block,flat (insertion and FF spread missed),16.2,0.0,8.6,,,,runs/make-signoff-102e26d.rst
top-cts-feed-first-step,2026-12-26,uncommitted,pob_top,cts (balance diverged: far clusters 470 to 505 ps late),,,,,,,runs/top-clock-slvt.rst
top-slvt-base,2026-12-26,38be9e2,block,flat (pin and register insertion missed),74.3,0.0,7.0,,,,runs/top-clock-slvt.rst
top-slvt-final,2026-12-26,38be9e2,block,flat (pin and register insertion missed),65.3,0.0,8.6,,,,runs/top-clock-slvt.rst
top-spine-repeater-base,2026-12-26,1b3199c,block,flat (register insertion missed),74.3,0.0,7.0,,,,runs/top-clock-slvt.rst
top-spine-repeater-final,2026-12-26,1b3199c,block,flat (register insertion missed),65.3,0.0,8.6,,,,runs/top-clock-slvt.rst
top-ceiling-base,2026-12-26,584a6ea,block,flat (all targets met),93.4,0.0,8.3,,,,runs/top-clock-slvt.rst
top-ceiling-final,2026-12-26,8731142,block,flat (all targets met),87.6,0.0,7.6,,,,runs/top-clock-slvt.rst
part-skew40-base,2026-12-26,a1484a4,pob_part,signoff slack/electrical/clocks after ECO (insertion 194.7 ps),47.0,0.0,7.2,,0,,runs/part-clock-insertion.rst
part-skew40-final,2026-12-26,a1484a4,pob_part,signoff slack/electrical/clocks after ECO (insertion 205.1 ps),33.0,0.0,8.1,,0,,runs/part-clock-insertion.rst
part-sram-driver-base,2026-12-26,f93c582,pob_part,signoff slack/electrical/clocks after ECO (insertion 191.5 ps),34.7,0.0,7.7,,0,,runs/part-clock-insertion.rst
part-sram-driver-final,2026-12-26,f93c582,pob_part,signoff slack/electrical/clocks after ECO (insertion 194.8 ps),36.0,0.0,7.6,,0,,runs/part-clock-insertion.rst
make-signoff-2567f38/pob_top-final,2026-12-26,2567f38,pob_top,signoff (whole; make signoff; failed clocks: slew 60.327 ps at TT),92.0,0.0,14.4,,0,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/pob_part-base,2026-12-26,e8233e1,pob_part,signoff (whole; make signoff; SIGNOFF PASS),34.7,0.0,7.7,,0,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/pob_part-final,2026-12-26,e8233e1,pob_part,signoff (whole; make signoff; SIGNOFF PASS),36.0,0.0,7.6,,0,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/pob_top-base,2026-12-26,e8233e1,pob_top,signoff (whole; make signoff; SIGNOFF PASS),88.1,0.0,16.5,,0,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/pob_top-final,2026-12-26,e8233e1,pob_top,signoff (whole; make signoff; SIGNOFF PASS),92.5,0.0,14.4,,0,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/base-flat,2026-12-26,e8233e1,block,flat (all targets met),87.3,0.0,7.7,,,,runs/make-signoff-e8233e1.rst
make-signoff-e8233e1/final-flat,2026-12-26,e8233e1,block,flat (all targets met),87.6,0.0,7.6,,,,runs/make-signoff-e8233e1.rst
make-signoff-fe0e956/pob_part-final,2026-12-26,a1d56e6,pob_part,groute (make signoff; stopped at DR-8: 1 edge over in the east channel),29.5,0.0,5.8,9,,,runs/make-signoff-29d2291.rst
part-final-mouth-20um-5pct,2026-12-26,a1d56e6,pob_part,groute (mouth band 20 um at 5%; 205 edges over in the east channel),16.2,0.0,3.1,,,,runs/make-signoff-29d2291.rst
part-final-place-rc-0.8,2026-12-26,a1d56e6,pob_part,groute (routability-driven at 0.8; channels clear; CTS insertion 201.7 ps),31.0,0.0,5.8,17,,,runs/make-signoff-29d2291.rst
part-base-place-rc-0.8,2026-12-26,a1d56e6,pob_part,groute (routability-driven at 0.8; channels clear),26.2,0.0,5.6,10,,,runs/make-signoff-29d2291.rst
part-final-place-rc-0.9,2026-12-26,a1d56e6,pob_part,groute (routability-driven at 0.9; channels clear; CTS insertion 197.3 ps),18.2,0.0,5.7,17,,,runs/make-signoff-29d2291.rst
make-signoff-a1d56e6/pob_top-base,2026-12-26,101fa34,pob_top,signoff (whole; make signoff; failed gatesim: a_one_grant before reset),79.0,0.0,12.2,,0,,runs/make-signoff-29d2291.rst
make-signoff-a1d56e6/pob_top-final,2026-12-26,101fa34,pob_top,signoff (whole; make signoff; failed gatesim: a_one_grant before reset),4.7,0.0,16.3,,0,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/pob_part-base,2026-12-26,29d2291,pob_part,signoff (whole; make signoff; SIGNOFF PASS),53.5,0.0,5.5,,0,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/pob_part-final,2026-12-26,29d2291,pob_part,signoff (whole; make signoff; SIGNOFF PASS),35.9,0.0,7.4,,0,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/pob_top-base,2026-12-26,29d2291,pob_top,signoff (whole; make signoff; SIGNOFF PASS),79.0,0.0,12.2,,0,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/pob_top-final,2026-12-26,29d2291,pob_top,signoff (whole; make signoff; SIGNOFF PASS),4.7,0.0,16.3,,0,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/base-flat,2026-12-26,29d2291,block,flat (all targets met),86.2,0.0,8.5,,,,runs/make-signoff-29d2291.rst
make-signoff-29d2291/final-flat,2026-12-26,29d2291,block,flat (all targets met),20.7,0.0,7.4,,,,runs/make-signoff-29d2291.rst
gaps-1.4/pob_top-final,2026-12-27,3144bcf,pob_top,short-edge gaps (make top-gaps on release 1.4's final top; failed: one 14 nm M3 gap),,,,,2,,runs/make-signoff-3144bcf.rst
drc-seed1-1.4/pob_top-final,2026-12-27,c20048f,pob_top,signoff drc (--only drc --seed 1 on release 1.4's final top; passed; 366 of 1830 windows),,,,,0,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/pob_part-base,2026-12-27,3144bcf,pob_part,signoff (whole; make signoff; SIGNOFF PASS),53.5,0.0,5.5,,0,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/pob_part-final,2026-12-27,3144bcf,pob_part,signoff (whole; make signoff; SIGNOFF PASS),35.9,0.0,7.4,,0,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/pob_top-base,2026-12-27,3144bcf,pob_top,signoff (whole; make signoff; SIGNOFF PASS),107.7,0.0,13.1,,0,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/pob_top-final,2026-12-27,3144bcf,pob_top,signoff (whole; make signoff; SIGNOFF PASS),75.3,0.0,14.9,,0,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/base-flat,2026-12-27,3144bcf,block,flat (all targets met),105.3,0.0,8.5,,,,runs/make-signoff-3144bcf.rst
make-signoff-3144bcf/final-flat,2026-12-27,3144bcf,block,flat (all targets met),72.6,0.0,7.4,,,,runs/make-signoff-3144bcf.rst
gaps-1.5/pob_part-base,2026-12-27,3fc6bf5,pob_part,short-edge gaps (the check held to the kit's rules on release 1.5's base partition; failed: 1030 M3 mid_side gaps of 21 nm),,,,,1030,16221.4,runs/make-signoff-66322aa.rst
gaps-1.5/pob_part-final,2026-12-27,3fc6bf5,pob_part,short-edge gaps (the check held to the kit's rules on release 1.5's final partition; failed: 1075 M3 mid_side gaps of 21 nm),,,,,1075,16221.4,runs/make-signoff-66322aa.rst
gaps-1.5/pob_top-base,2026-12-27,3fc6bf5,pob_top,short-edge gaps (the check held to the kit's rules on release 1.5's base top; failed: 10088 M3 mid_side gaps of 21 nm),,,,,10088,176366.2,runs/make-signoff-66322aa.rst
gaps-1.5/pob_top-final,2026-12-27,3fc6bf5,pob_top,short-edge gaps (the check held to the kit's rules on release 1.5's final top; failed: 10454 M3 mid_side gaps of 21 nm),,,,,10454,176366.2,runs/make-signoff-66322aa.rst
retry-drc/pob_part-base,2026-12-27,3144bcf,pob_part,signoff drc (--only drc; sign-off 1.6d on release 1.5's base partition; passed with its 1030 gaps of 21 nm; 36 of 180 windows),,,,,0,16221.4,runs/make-signoff-66322aa.rst
route-m3-rule/pob_part-base,2026-12-27,46ccf40,pob_part,route (release 1.5's base partition from its clock-tree DEF with the M3 short-edge rule; gap check 0),53.6,0.0,4.4,,0,16221.4,runs/make-signoff-66322aa.rst
make-signoff-46ccf40/pob_part-base,2026-12-27,46ccf40,pob_part,signoff (whole; make signoff; SIGNOFF PASS),54.1,0.0,5.9,,0,16221.4,runs/make-signoff-66322aa.rst
make-signoff-46ccf40/pob_part-final,2026-12-27,46ccf40,pob_part,signoff (whole; make signoff; SIGNOFF PASS),35.5,0.0,7.3,,0,16221.4,runs/make-signoff-66322aa.rst
make-signoff-46ccf40/pob_top-final-parasitics,2026-12-27,46ccf40,pob_top,signoff (--only slack and electrical before the ECO; failed: port_buffers at rst_n; run stopped),87.9,0.0,8.5,,,176366.2,runs/make-signoff-66322aa.rst
top-place-keep/pob_top-final,2026-12-27,bf52947,pob_top,route (46ccf40's final top from its floorplan with the port buffer put back),43.1,0.0,16.2,,0,176366.2,runs/make-signoff-66322aa.rst
make-signoff-bf52947/pob_top-base,2026-12-27,bf52947,pob_top,signoff (whole; make signoff; SIGNOFF PASS),111.2,0.0,14.9,,0,176366.2,runs/make-signoff-66322aa.rst
make-signoff-bf52947/pob_top-final,2026-12-27,bf52947,pob_top,signoff (whole; make signoff; stopped by the out-of-memory killer at its coverage check),,,,,,176366.2,runs/make-signoff-66322aa.rst
make-signoff-bf52947/pob_top-final-rerun,2026-12-27,bf52947,pob_top,signoff (whole; run again alone in the same build; failed: clock slew at TT 82.5 ps at cluster c10; stopped before drc),,,,,,176366.2,runs/make-signoff-66322aa.rst
make-signoff-66322aa/pob_part-base,2026-12-27,66322aa,pob_part,signoff (whole; make signoff; SIGNOFF PASS),54.1,0.0,5.9,,0,16221.4,runs/make-signoff-66322aa.rst
make-signoff-66322aa/pob_part-final,2026-12-27,66322aa,pob_part,signoff (whole; make signoff; SIGNOFF PASS),35.5,0.0,7.3,,0,16221.4,runs/make-signoff-66322aa.rst
make-signoff-66322aa/pob_top-base,2026-12-27,66322aa,pob_top,signoff (whole; make signoff; SIGNOFF PASS),56.1,0.0,15.1,,0,176366.2,runs/make-signoff-66322aa.rst
make-signoff-66322aa/pob_top-final,2026-12-27,66322aa,pob_top,signoff (whole; make signoff; SIGNOFF PASS),98.0,0.0,13.3,,0,176366.2,runs/make-signoff-66322aa.rst
make-signoff-66322aa/base-flat,2026-12-27,66322aa,block,flat (all targets met),47.0,0.0,8.5,,,,runs/make-signoff-66322aa.rst
make-signoff-66322aa/final-flat,2026-12-27,66322aa,block,flat (all targets met),84.2,0.0,7.3,,,,runs/make-signoff-66322aa.rst
