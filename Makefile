SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= $(error FLOW_HOME is not set)
export FLOW_HOME

include tools/tools.mk

VARIANT ?= base
# revisions made by a functional ECO on the final revision's layouts
# (flow/eco_cones.mk); none at present
ECO_VARIANTS :=

PB := build/pob_part/$(VARIANT)
TB := build/pob_top/$(VARIANT)

COMMON := flow/common/env.tcl
PART_SETUP := flow/pob_part/setup.tcl $(COMMON)
TOP_SETUP  := flow/pob_top/setup.tcl flow/pob_top/sync.tcl $(COMMON)

# RTL in design.json's order
PART_RTL ?= $(shell tclsh flow/common/design_files.tcl designs/pob_part-$(VARIANT).json)
TOP_RTL  ?= $(shell tclsh flow/common/design_files.tcl designs/pob_top-$(VARIANT).json)

# constraints, from a provisional copy in the build folder until func.sdc is committed
PART_SDC ?= $(firstword $(wildcard flow/pob_part/func.sdc) $(PB)/provisional/func.sdc)
TOP_SDC  ?= $(firstword $(wildcard flow/pob_top/func.sdc) $(TB)/provisional/func.sdc)

.PHONY: part-excerpts all part top part-signoff part-synth part-floorplan part-place part-groute part-dr8 part-cts part-route part-eco part-views \
        part-images top-synth top-floorplan top-place top-images FORCE
all: part top
part: part-route part-views part-images part-dr8
top: top-place top-images

# stage keys
# a stage's key file is rewritten only when the hash of its inputs and settings
# moves, so that make's dates follow content. Each make writes its own
# temporary file, because makes side by side can compute one key at once.
define key
	@mkdir -p $(@D)
	@for f in $(1); do test -f $$f || { echo "missing input: $$f" >&2; exit 1; }; done
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-16 > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "[key] $@ -> $$(cat $@)"; fi
endef

include flow/pob_part/part.mk
include flow/pob_top/top.mk
include tests/scan/scan.mk
include tests/ci/ci.mk
include tests/fourstate/fourstate.mk
include tests/reset/reset.mk
include flow/block.mk
include flow/gaps.mk
include flow/signoff.mk
include flow/handoff.mk
include model/model.mk
include eco/eco.mk
include flow/eco_cones.mk
include tests/mutants/mutants.mk

FORCE:
