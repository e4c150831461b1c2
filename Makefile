# Thunersee-POB implementation flow, partition first, then the top.
#
#   make part-synth part-floorplan part-place part-groute part-views
#   make top-synth top-floorplan top-place
#   make part-sizing          NB sweep on copies of the package (build only)
#   make part-images top-images
#
# Each stage is one Tcl file under flow/<level>/ and saves its database in
# build/<level>/base/. A stage runs again only when the hash of its inputs
# (files and settings) changes: each stage has a key file that is rewritten
# only when that hash differs, so make's dates follow content.
#
# Kit and tools come from the environment: FLOW_HOME, PDK_ROOT, gatesyn,
# laypnr, openroad. Nothing here names a machine's path.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= $(error FLOW_HOME is not set)
export FLOW_HOME

THREADS  ?= 8
export POB_THREADS := $(THREADS)
VARIANT  ?= base
LAYPNR   := laypnr -threads $(THREADS) -no_splash -exit
GATESYN  := gatesyn
OPENROAD ?= openroad

PB := build/pob_part/$(VARIANT)
TB := build/pob_top/$(VARIANT)

COMMON := flow/common/env.tcl
PART_SETUP := flow/pob_part/setup.tcl $(COMMON)
TOP_SETUP  := flow/pob_top/setup.tcl $(COMMON)

# RTL in design.json's order. The package may be replaced by a copy (sizing).
PART_RTL ?= $(shell tclsh flow/common/design_files.tcl designs/pob_part.json)
TOP_RTL  ?= $(shell tclsh flow/common/design_files.tcl designs/pob_top.json)

# Constraints: the level's own func.sdc once it stands in the repository; until
# then a provisional copy in the build folder (never committed).
PART_SDC ?= $(firstword $(wildcard flow/pob_part/func.sdc) $(PB)/provisional/func.sdc)
TOP_SDC  ?= $(firstword $(wildcard flow/pob_top/func.sdc) $(TB)/provisional/func.sdc)

.PHONY: all part top part-synth part-floorplan part-place part-groute part-dr8 part-views \
        part-images part-sizing top-synth top-floorplan top-place top-images FORCE
all: part top
part: part-groute part-views part-images part-dr8
top: top-place top-images

# ---------------------------------------------------------------- keys
# $(call key,FILES,SETTINGS): hash the files' contents and the settings into
# the target; rewrite it only if the hash moved.
define key
	@mkdir -p $(@D)
	@for f in $(1); do test -f $$f || { echo "missing input: $$f" >&2; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "[key] $@ -> $$(cat $@)"; fi
endef

# ---------------------------------------------------------------- partition
part-synth: $(PB)/synth.done
part-floorplan: $(PB)/floorplan.done
part-place: $(PB)/place.done
part-groute: $(PB)/groute.done
part-views: $(PB)/views.done
part-images: $(PB)/images.done

$(PB)/synth.key: FORCE
	$(call key,$(PART_RTL) $(PART_SDC) $(PART_SETUP) flow/common/synth.tcl flow/pob_part/synth.tcl flow/common/synth_counts.tcl,threads=$(THREADS))
$(PB)/synth.done: $(PB)/synth.key
	@mkdir -p $(PB)/logs
	POB_OUT=$(PB) POB_SDC=$(PART_SDC) POB_RTL="$(PART_RTL)" \
	  $(GATESYN) flow/pob_part/synth.tcl > $(PB)/logs/synth.log 2>&1 || { tail -20 $(PB)/logs/synth.log; exit 1; }
	tclsh flow/common/synth_counts.tcl $(PB)/synth_cells.txt $(PB)/synth_counts.txt
	@grep -h "FLOW-040" $(PB)/logs/synth.log; cat $(PB)/synth_counts.txt
	cp $< $@

$(PB)/floorplan.key: $(PB)/synth.done FORCE
	$(call key,$(PB)/synth.v $(PART_SDC) $(PART_SETUP) flow/pob_part/floorplan.tcl flow/common/laypnr.tcl,)
$(PB)/floorplan.done: $(PB)/floorplan.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(LAYPNR) -log $(PB)/logs/floorplan.log flow/pob_part/floorplan.tcl > /dev/null
	cp $< $@

$(PB)/place.key: $(PB)/floorplan.done FORCE
	$(call key,$(PB)/floorplan.odb $(PB)/reports/channels.box $(PART_SDC) $(PART_SETUP) flow/pob_part/place.tcl flow/common/laypnr.tcl flow/common/scan.tcl flow/common/timing.tcl flow/common/regions.tcl,)
$(PB)/place.done: $(PB)/place.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(LAYPNR) -log $(PB)/logs/place.log flow/pob_part/place.tcl > /dev/null
	@cat $(PB)/reports/place_summary.txt
	cp $< $@

$(PB)/groute.key: $(PB)/place.done FORCE
	$(call key,$(PB)/place.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/groute.tcl flow/common/laypnr.tcl flow/common/timing.tcl,)
$(PB)/groute.done: $(PB)/groute.key
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) $(LAYPNR) -log $(PB)/logs/groute.log flow/pob_part/groute.tcl > /dev/null
	@cat $(PB)/reports/groute_summary.txt
	cp $< $@

# DR-8: no global-routing overflow in the SRAM pin channels. A check of its
# own, so that a failing channel shows without holding back the views.
part-dr8: $(PB)/groute.done
	tclsh flow/common/check_channels.tcl $(PB)/reports/congestion.rpt $(PB)/reports/channels.box $(PB)/reports/channels.txt

# Views for the top: a LEF abstract, and Liberty one corner a session, from
# constraints without set_driving_cell (closing notes, asap7).
$(PB)/views.key: $(PB)/groute.done FORCE
	$(call key,$(PB)/groute.odb $(PART_SDC) $(PART_SETUP) flow/pob_part/views.tcl flow/common/laypnr.tcl,)
$(PB)/views.done: $(PB)/views.key
	grep -v set_driving_cell $(PART_SDC) > $(PB)/views.sdc
	POB_DIR=$(PB) POB_SDC=$(PB)/views.sdc POB_CORNER=SS POB_LEF=1 $(LAYPNR) -log $(PB)/logs/views_ss.log flow/pob_part/views.tcl > /dev/null
	POB_DIR=$(PB) POB_SDC=$(PB)/views.sdc POB_CORNER=FF POB_LEF=0 $(LAYPNR) -log $(PB)/logs/views_ff.log flow/pob_part/views.tcl > /dev/null
	cp $< $@

$(PB)/images.key: $(PB)/groute.done FORCE
	$(call key,$(PB)/place.def $(PB)/groute.segs $(PB)/reports/congestion_frame.txt flow/common/image.tcl flow/common/congestion_map.tcl,)
$(PB)/images.done: $(PB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(PB)/place.def POB_PNG=doc/img/pob_part_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(PB)/logs/image.log 2>&1
	tclsh flow/common/congestion_map.tcl $(PB)/groute.segs $(PB)/reports/congestion_frame.txt \
	  doc/img/pob_part_congestion.png $(PB)/reports/congestion_map.tsv
	cp $< $@

# NB sweep (specification, Parameters): synthesis of pob_part on a copy of the
# package for each NB; rtl/pob_pkg.sv stays as it is.
NB_LIST ?= 16 20 24 28 32 36 40 44 48
part-sizing:
	POB_DIR=$(PB)/sizing POB_SDC=$(PART_SDC) POB_RTL="$(PART_RTL)" POB_NB="$(NB_LIST)" \
	  tclsh flow/common/sizing.tcl

# ---------------------------------------------------------------- top
top-synth: $(TB)/synth.done
top-floorplan: $(TB)/floorplan.done
top-place: $(TB)/place.done
top-images: $(TB)/images.done

$(TB)/synth.key: FORCE
	$(call key,$(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) flow/common/synth.tcl flow/pob_top/synth.tcl flow/common/synth_counts.tcl,threads=$(THREADS))
$(TB)/synth.done: $(TB)/synth.key
	@mkdir -p $(TB)/logs
	POB_OUT=$(TB) POB_SDC=$(TOP_SDC) POB_RTL="$(TOP_RTL)" \
	  $(GATESYN) flow/pob_top/synth.tcl > $(TB)/logs/synth.log 2>&1 || { tail -20 $(TB)/logs/synth.log; exit 1; }
	tclsh flow/common/synth_counts.tcl $(TB)/synth_cells.txt $(TB)/synth_counts.txt
	@grep -h "FLOW-040" $(TB)/logs/synth.log; cat $(TB)/synth_counts.txt
	cp $< $@

PART_VIEWS := $(PB)/pob_part.lef $(PB)/pob_part_SS.lib $(PB)/pob_part_FF.lib

$(TB)/floorplan.key: $(TB)/synth.done $(PB)/views.done FORCE
	$(call key,$(TB)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/floorplan.tcl flow/common/laypnr.tcl,)
$(TB)/floorplan.done: $(TB)/floorplan.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(LAYPNR) -log $(TB)/logs/floorplan.log flow/pob_top/floorplan.tcl > /dev/null
	cp $< $@

$(TB)/place.key: $(TB)/floorplan.done FORCE
	$(call key,$(TB)/floorplan.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/place.tcl flow/common/laypnr.tcl flow/common/scan.tcl flow/common/timing.tcl,)
$(TB)/place.done: $(TB)/place.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(LAYPNR) -log $(TB)/logs/place.log flow/pob_top/place.tcl > /dev/null
	@cat $(TB)/reports/place_summary.txt
	cp $< $@

$(TB)/images.key: $(TB)/place.done FORCE
	$(call key,$(TB)/place.def $(PB)/pob_part.lef flow/common/image.tcl,)
$(TB)/images.done: $(TB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(TB)/place.def POB_PNG=doc/img/pob_top_place.png POB_EXTRA_LEF=$(PB)/pob_part.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TB)/logs/image.log 2>&1
	cp $< $@

FORCE:
