# Chain flush of the stitched netlists (doc/scan.rst), for the Makefile at the
# repository's root to include. Results go to build/scan/; 4 threads at most.
#   make scan-flush          both levels: chains traced by structure, then
#                            flushed in Verilator; fails on any fault
#   make scan-flush-broken   the failing-input demonstration: two broken
#                            copies of the partition must each fail
.PHONY: scan-flush scan-flush-broken
scan-flush:
	VARIANT=$(VARIANT) bash tests/scan/run_flush.sh part top
scan-flush-broken:
	bash tests/scan/run_flush.sh broken
