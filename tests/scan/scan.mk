.PHONY: scan-flush scan-flush-broken
scan-flush:
	VARIANT=$(VARIANT) ECO_FROM=$(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(ECO_FROM)) bash tests/scan/run_flush.sh part top
scan-flush-broken:
	bash tests/scan/run_flush.sh broken
