part-synth: $(PB)/synth.done
part-floorplan: $(PB)/floorplan.done
part-place: $(PB)/place.done
part-groute: $(PB)/groute.done
part-cts: $(PB)/cts.done
part-route: $(PB)/route.done
part-views: $(PB)/views.done
part-images: $(PB)/images.done

$(PB)/synth.key: FORCE
	$(call key,$(PART_RTL) $(PART_SDC) $(PART_SETUP) $(SYNTH_FILES),threads=$(THREADS))
$(PB)/synth.done: $(PB)/synth.key
	@mkdir -p $(PB)/logs
	POB_OUT=$(PB) POB_SDC=$(PART_SDC) POB_RTL="$(PART_RTL)" \
	  $(SYNTH) pob_part > $(PB)/logs/synth.log 2>&1 || { tail -20 $(PB)/logs/synth.log; exit 1; }
	$(SYNTH_COUNTS) $(PB)/synth_cells.txt $(PB)/synth_counts.txt
	@$(SYNTH_SUMMARY) $(PB)/logs/synth.log; cat $(PB)/synth_counts.txt
	cp $< $@

# The final revision changes the floorplan in a step of its own, so that the
# base's stages keep their inputs. Its pins come from the base's floorplan.
ifeq ($(VARIANT),final)
PART_FLOORPLAN_FINAL := flow/pob_part/floorplan_final.tcl
PART_BASE_DEF := build/pob_part/base/floorplan.def
$(PART_BASE_DEF): FORCE
	$(MAKE) VARIANT=base part-floorplan
endif

$(PB)/floorplan.key: $(PB)/synth.done $(PART_BASE_DEF) FORCE
	$(call key,$(PB)/synth.v $(PART_SDC) $(PART_SETUP) flow/pob_part/floorplan.tcl flow/common/stage.tcl $(PNR_FILES) $(PART_FLOORPLAN_FINAL) $(if $(PART_FLOORPLAN_FINAL),flow/common/frozen_pins.tcl) $(PART_BASE_DEF),)
$(PB)/floorplan.done: $(PB)/floorplan.key
	$(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(error VARIANT=$(VARIANT) is an ECO revision, whose layout comes from its ECO stage alone))
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(PNR) -log $(PB)/logs/floorplan.log flow/pob_part/floorplan.tcl > /dev/null
	$(if $(PART_FLOORPLAN_FINAL),POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_BASE_DEF=$(PART_BASE_DEF) $(PNR) -log $(PB)/logs/floorplan_final.log $(PART_FLOORPLAN_FINAL) > /dev/null)
	cp $< $@

# The final revision's placement also aims at routes, at this share of
# capacity (flow/pob_part/place.tcl).
PART_PLACE_RC := $(if $(filter final,$(VARIANT)),0.9)

$(PB)/place.key: $(PB)/floorplan.done FORCE
	$(call key,$(PB)/floorplan.odb $(PB)/reports/channels.box $(PART_SDC) $(PART_SETUP) flow/pob_part/place.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/scan.tcl flow/common/timing.tcl flow/common/regions.tcl,place_rc=$(PART_PLACE_RC))
$(PB)/place.done: $(PB)/place.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_PLACE_RC=$(PART_PLACE_RC) $(PNR) -log $(PB)/logs/place.log flow/pob_part/place.tcl > /dev/null
	@cat $(PB)/reports/place_summary.txt
	cp $< $@

$(PB)/groute.key: $(PB)/place.done FORCE
	$(call key,$(PB)/place.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/groute.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/timing.tcl,)
$(PB)/groute.done: $(PB)/groute.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(PNR) -log $(PB)/logs/groute.log flow/pob_part/groute.tcl > /dev/null
	@cat $(PB)/reports/groute_summary.txt
	cp $< $@

# clock tree from the placement
$(PB)/cts.key: $(PB)/place.done FORCE
	$(call key,$(PB)/place.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/cts.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/timing.tcl flow/common/clock.tcl flow/common/regions.tcl,)
$(PB)/cts.done: $(PB)/cts.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(PNR) -log $(PB)/logs/cts.log flow/pob_part/cts.tcl > /dev/null
	@cat $(PB)/reports/cts_summary.txt $(PB)/reports/cts_clock.txt
	cp $< $@

# route and final files
$(PB)/route.key: $(PB)/cts.done FORCE
	$(call key,$(PB)/cts.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/route.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/timing.tcl flow/common/finish.tcl,)
$(PB)/route.done: $(PB)/route.key
	$(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(error VARIANT=$(VARIANT) is an ECO revision, whose layout comes from its ECO stage alone))
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(PNR) -log $(PB)/logs/route.log flow/pob_part/route.tcl > /dev/null
	@cat $(PB)/reports/route_summary.txt
	cp $(PB)/final.odb $(PB)/final.route.odb   # the routed database before any ECO
	cp $< $@

# open pins of the abstract
part-abstract-check:
	tclsh flow/common/check_abstract.tcl $(PB)/pob_part.lef

# abstract check on a good and a bad case
part-abstract-test:
	tclsh flow/common/check_abstract.tcl tests/cases/abstract/open.lef
	! tclsh flow/common/check_abstract.tcl tests/cases/abstract/covered.lef

# The DR-8 channel check stands apart, so that a failing channel does not
# hold back the views.
part-dr8: $(PB)/groute.done
	tclsh flow/common/check_channels.tcl $(PB)/reports/congestion.rpt $(PB)/reports/channels.box $(PB)/reports/channels.txt

# An ECO revision's layout comes from its ECO stage (flow/eco_cones.mk).
PART_LAYOUT := $(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(PB)/eco.done,$(PB)/route.done)

# views for the top, Liberty one corner a session (closing notes, asap7)
$(PB)/views.key: $(PART_LAYOUT) FORCE
	$(call key,$(PB)/final.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/views.tcl flow/pob_part/abstract.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/check_abstract.tcl,)
$(PB)/views.done: $(PB)/views.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_CORNER=SS POB_LEF=1 $(PNR) -log $(PB)/logs/views_ss.log flow/pob_part/views.tcl > /dev/null
	tclsh flow/common/check_abstract.tcl $(PB)/pob_part.lef | tee $(PB)/reports/abstract_check.txt
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_CORNER=TT POB_LEF=0 $(PNR) -log $(PB)/logs/views_tt.log flow/pob_part/views.tcl > /dev/null
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_CORNER=FF POB_LEF=0 $(PNR) -log $(PB)/logs/views_ff.log flow/pob_part/views.tcl > /dev/null
	cp $< $@

# The final revision's pictures carry its name, so that the base's stay.
PART_IMG := doc/img/pob_part$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

ifeq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
$(PB)/images.key: $(PB)/groute.done $(PB)/route.done FORCE
	$(call key,$(PB)/place.def $(PB)/final.def $(PB)/groute.segs $(PB)/reports/congestion_frame.txt flow/common/image.tcl flow/common/congestion_map.tcl,)
$(PB)/images.done: $(PB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(PB)/place.def POB_PNG=$(PART_IMG)_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(PB)/logs/image.log 2>&1
	QT_QPA_PLATFORM=offscreen POB_DEF=$(PB)/final.def POB_PNG=$(PART_IMG)_route.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(PB)/logs/image_route.log 2>&1
	tclsh flow/common/congestion_map.tcl $(PB)/groute.segs $(PB)/reports/congestion_frame.txt \
	  $(PART_IMG)_congestion.png $(PB)/reports/congestion_map.tsv
	cp $< $@
endif

# ECO from sign-off's parasitics (closing notes, ECOs). It rewrites the final
# files, and the views follow their content.
SO ?= build/signoff/pob_part-$(VARIANT)
PART_SPEF ?= ss $(SO)/parasitics/SS.spef ff $(SO)/parasitics/FF.spef
part-eco: $(PB)/route.done
	@test -f $(PB)/final.route.odb || { echo "no final.route.odb: rerun the route stage first" >&2; exit 1; }
	cp $(PB)/final.route.odb $(PB)/final.odb   # an ECO always starts from the routed database
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_SPEF="$(PART_SPEF)" $(PNR) -log $(PB)/logs/eco.log flow/pob_part/eco.tcl > /dev/null
	@cat $(PB)/reports/eco_summary.txt

# worst path by class beside sign-off's slack
.PHONY: part-classes part-abstract-check part-abstract-test
part-classes: $(PB)/route.done
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_SO=$(SO) $(PNR) -log $(PB)/logs/classes.log flow/pob_part/classes.tcl > /dev/null
	@cat $(PB)/reports/classes.txt

# A machine that runs several sign-offs at once names a lock file here
# (SIGNOFF_LOCK=FILE), so that one runs at a time.
SIGNOFF_RUN = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )signoff run

# whole partition sign-off (README, Sign-off)
part-signoff: part
	@# This run is only for its parasitics. The routed layout misses setup by
	@# a few ps before the ECO, so the last run is the gate.
	-$(SIGNOFF_RUN) signoff/pob_part.toml --only slack,electrical,clocks --out build/so/pob_part_timing
	$(MAKE) part-eco SO=build/so/pob_part_timing
	$(MAKE) part-views part-images
	$(SIGNOFF_RUN) signoff/pob_part.toml
	$(MAKE) part-classes SO=build/signoff/pob_part-$(VARIANT)

# sign-off excerpts for the documents
part-excerpts:
	@mkdir -p doc/reports/pob_part
	tclsh flow/common/so_excerpt.tcl build/signoff/pob_part-base/report.json \
	  "signoff run signoff/pob_part.toml   (out: build/signoff/pob_part-base)" \
	  doc/reports/pob_part/signoff.txt doc/reports/pob_part/timing.txt
	{ echo '$$ make part-classes SO=build/signoff/pob_part-$(VARIANT)'; \
	  echo '# reports/classes_clock.txt: insertion on sign-off parasitics, ps'; \
	  grep -A5 '^== final$$' $(PB)/reports/classes_clock.txt; } > doc/reports/pob_part/clock.txt
	{ echo '$$ make part-dr8'; cat $(PB)/reports/channels.txt; } > doc/reports/pob_part/dr8_channels.txt
	{ echo '$$ make part-classes SO=build/signoff/pob_part-$(VARIANT)'; cat $(PB)/reports/classes.txt; } > doc/reports/pob_part/classes.txt
	{ echo '$$ make part-gaps   ($(PB)/reports/gaps.txt)'; cat $(PB)/reports/gaps.txt; } > doc/reports/pob_part/gaps.txt
