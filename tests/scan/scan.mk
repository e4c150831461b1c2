.PHONY: scan-flush scan-flush-broken
scan-flush:
	VARIANT=$(VARIANT) bash tests/scan/run_flush.sh part top
scan-flush-broken:
	bash tests/scan/run_flush.sh broken
