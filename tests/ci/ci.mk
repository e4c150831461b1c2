.PHONY: part-place-checks part-targets part-eq part-bad-inputs part-placed-views top-sync-wrappers

# constraints, placement, macros and supply, in both modes
part-place-checks: $(PB)/place.done
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode POB_DIR=$(PB) POB_SDC=$(PART_SDC) \
	    $(PNR) -log $(PB)/logs/place_checks_$$mode.log tests/ci/place_checks.tcl > /dev/null || status=1; \
	  cat $(PB)/reports/place_checks_$$mode.txt || status=1; \
	done; exit $${status:-0}

# floorplan and scan targets of the placed partition and the flow's settings
part-targets: $(PB)/place.done
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(PNR) -log $(PB)/logs/floorplan_targets.log tests/ci/floorplan_targets.tcl > /dev/null \
	  || { grep '^FAIL' $(PB)/logs/floorplan_targets.log; exit 1; }
	@cat $(PB)/reports/floorplan_targets.txt

# the scan-stitched placed netlist against the RTL, scan_en held at 0 and the
# scan outputs left out of both
part-eq: $(PB)/place.done
	POB_RTL="$(PART_RTL)" $(EQ) -top pob_part -netlist $(PB)/place.v -stages $(PB)/stages -out $(PB)/eq \
	  -clock clk -hold scan_en=0 -remove scan_out

# the failing cases of the checks above
part-bad-inputs: $(PB)/place.done
	PNR="$(PNR)" EQ="$(EQ)" POB_RTL="$(PART_RTL)" bash tests/ci/bad_inputs.sh

# Liberty views of the placed partition, so that the top's early run judges
# the paths into and out of the partitions
part-placed-views: $(PB)/place.done
	for corner in SS TT FF; do \
	  POB_CORNER=$$corner POB_VIEWS_DIR=$(PB)/placed_views POB_DIR=$(PB) POB_SDC=$(PART_SDC) \
	    $(PNR) -log $(PB)/logs/placed_views_$$corner.log tests/ci/placed_views.tcl > /dev/null; \
	done

# the top's synchroniser wrappers in its synthesised netlist, and the failing
# cases of that search
top-sync-wrappers: $(TB)/synth.done
	NETLIST=$(TB)/synth.v bash tests/ci/sync_wrappers.sh
