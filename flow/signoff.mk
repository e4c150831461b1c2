SIGNOFF_LOGS     := build/make-signoff
PART_SIGNOFF_OUT := build/signoff/pob_part-$(VARIANT)
TOP_SIGNOFF_OUT  := build/signoff/pob_top-$(VARIANT)
PART_PARASITICS  := build/so/pob_part-$(VARIANT)-parasitics
TOP_PARASITICS   := build/so/pob_top-$(VARIANT)-parasitics
PART_PARASITIC_CHECKS := slack,electrical,clocks
TOP_PARASITIC_CHECKS  := slack,electrical

SIGNOFF_STEPS := part-build part-parasitics part-eco part-whole \
                 top-build top-parasitics top-eco top-whole \
                 top-flat block-figures scan-flush four-state

# a failed build step stops every step that needs its layout, while a failed
# check is recorded and the steps after it still run
SIGNOFF_BUILDS := part-build part-parasitics part-eco top-build top-parasitics top-eco

# the steps' own makes go through a variable of their own, because a recipe
# line that names $(MAKE) runs even under make -n and would start the flow
STEP_MAKE = $(MAKE) -S

# signoff exits 0 on OPEN and PARTIAL, and only SIGNOFF PASS is signed off
signoff_pass := awk '{ print } /^SIGNOFF / { verdict = $$2 } END { exit verdict != "PASS" }'

# step banners
quote = '$(subst ','\'',$(1))'

# $(call signoff_step,STEP,COMMAND,DETAIL) tees COMMAND's output to STEP.log
# and writes STEP.verdict with the log lines that match DETAIL, or with the
# last lines of a failed step's log
define signoff_step
	@echo == $(1): $(call quote,$(2))
	@log=$(SIGNOFF_LOGS)/$(1).log; \
	( $(2) ) 2>&1 | tee $$log && verdict=PASS || verdict=FAIL; \
	{ printf '%-16s %s\n' $(1) $$verdict; \
	  { $(if $(3),grep -E '$(3)' $$log,false) || { test $$verdict = FAIL && tail -n 3 $$log; }; } \
	    | tail -n 8 | sed 's/^/    /' || true; \
	} > $(SIGNOFF_LOGS)/$(1).verdict; \
	test $$verdict = PASS $(if $(filter $(1),$(SIGNOFF_BUILDS)),,|| true)
endef

# the ECO stages edit final.odb in place, so a second pass over an old build
# would repair a repaired layout. Every level and every sign-off output starts
# empty, and no step can read an older run's files.
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(PB) $(TB) $(PART_PARASITICS) $(TOP_PARASITICS) $(PART_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	tree=$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo modified || echo clean); \
	echo "$$commit $$tree" > $(SIGNOFF_LOGS)/commit.txt
	-$(MAKE) -k -j1 $(addprefix signoff-,$(SIGNOFF_STEPS))
	@read commit tree < $(SIGNOFF_LOGS)/commit.txt; \
	{ echo "make signoff on $$commit (tree $$tree at the start), VARIANT=$(VARIANT)"; \
	  printf '%-16s %s\n' step verdict; \
	  for step in $(SIGNOFF_STEPS); do \
	    cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null || printf '%-16s %s\n' $$step 'FAIL (not run: a step that it needs failed)'; \
	  done; } | tee $(SIGNOFF_LOGS)/summary.txt; \
	failed=$$(grep -cE '^[a-z-]+ +FAIL' $(SIGNOFF_LOGS)/summary.txt || true); \
	echo "make signoff: $$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed failed (logs in $(SIGNOFF_LOGS))" \
	  | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	test $$failed = 0

# partition
signoff-part-build:
	$(call signoff_step,part-build,$(STEP_MAKE) part)

signoff-part-parasitics: signoff-part-build
	$(call signoff_step,part-parasitics,signoff run signoff/pob_part.toml -D variant=$(VARIANT) --only $(PART_PARASITIC_CHECKS) --out $(PART_PARASITICS) || true; test -f $(PART_PARASITICS)/parasitics/SS.spef && test -f $(PART_PARASITICS)/parasitics/FF.spef,^SIGNOFF )

signoff-part-eco: signoff-part-parasitics
	$(call signoff_step,part-eco,$(STEP_MAKE) part-eco SO=$(PART_PARASITICS) && $(STEP_MAKE) part-views part-images)

signoff-part-whole: signoff-part-eco
	$(call signoff_step,part-whole,signoff run signoff/pob_part.toml -D variant=$(VARIANT) | $(signoff_pass),^SIGNOFF )

# top, on the partition's views after its ECO
signoff-top-build: signoff-part-eco
	$(call signoff_step,top-build,$(STEP_MAKE) top-route)

signoff-top-parasitics: signoff-top-build
	$(call signoff_step,top-parasitics,signoff run signoff/pob_top.toml -D variant=$(VARIANT) --only $(TOP_PARASITIC_CHECKS) --out $(TOP_PARASITICS) || true; test -f $(TOP_PARASITICS)/parasitics/SS.spef && test -f $(TOP_PARASITICS)/parasitics/FF.spef,^SIGNOFF )

signoff-top-eco: signoff-top-parasitics
	$(call signoff_step,top-eco,$(STEP_MAKE) top-eco TOP_SO=$(TOP_PARASITICS) && $(STEP_MAKE) top-images)

signoff-top-whole: signoff-top-eco signoff-part-whole
	$(call signoff_step,top-whole,signoff run signoff/pob_top.toml -D variant=$(VARIANT) | $(signoff_pass),^SIGNOFF )

# the project's own checks, on both whole runs
signoff-top-flat: signoff-part-whole signoff-top-whole
	$(call signoff_step,top-flat,$(STEP_MAKE) top-flat TOP_SO=$(TOP_SIGNOFF_OUT) PART_SO=$(PART_SIGNOFF_OUT),^(mode|verdict|flat_(ss|ff)_skew_ps|flat_ss_partition_pin_max_ps))

signoff-block-figures: signoff-part-whole signoff-top-whole
	$(call signoff_step,block-figures,$(STEP_MAKE) block-figures BLOCK_PART_REPORT=$(PART_SIGNOFF_OUT)/report.json BLOCK_TOP_REPORT=$(TOP_SIGNOFF_OUT)/report.json,^(verdict|fail |ir_drop_sum_pct|(part|top)_ir_drop_pct|block_slvt_pct))

signoff-scan-flush: signoff-part-eco signoff-top-eco
	$(call signoff_step,scan-flush,$(STEP_MAKE) scan-flush,^(FAIL|scan-flush:))

signoff-four-state:
	$(call signoff_step,four-state,$(STEP_MAKE) four-state,(PASS|FAIL|No rule|rror))
