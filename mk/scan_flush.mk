# Scan flush: patterns shifted through every chain of the placed partition

.PHONY: scan-flush-part test-scan-flush
scan-flush-part: $(PART)/5_place.odb
	sh scripts/scan_flush/run.sh

# the flush must fail on a netlist with damaged chains
test-scan-flush: $(PART)/5_place.odb
	sh tests/scan_flush/test_bad_chain.sh
