# REV is base or final; the final's RTL is patched first
REV ?= base

.PHONY: reset-tests reset-faults
reset-tests: $(if $(filter-out base,$(REV)),rtl-$(REV))
	SIM="$(SIM)" REV=$(REV) bash tests/reset/run.sh pass
reset-faults: $(if $(filter-out base,$(REV)),rtl-$(REV))
	SIM="$(SIM)" REV=$(REV) bash tests/reset/run.sh faults
