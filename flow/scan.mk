# Scan flush targets

FLUSH_THREADS ?= 4
SCAN_FLUSH = FLUSH_THREADS=$(FLUSH_THREADS) $(PROJECT_ROOT)/scripts/scan_flush.sh

.PHONY: scan-flush-slice scan-flush-ingress scan-flush-negative

# Shift a pattern through every chain of the placed partitions, or with FLUSH_STAGE=6_final the routed ones
scan-flush-slice:
	$(SCAN_FLUSH) slice

scan-flush-ingress:
	$(SCAN_FLUSH) ingress

# Check that the flush fails once an SI pin of slice chain 4 is disconnected
scan-flush-negative:
	mkdir -p $(PROJECT_ROOT)/build/scanflush
	if $(SCAN_FLUSH) slice --break 4 > $(PROJECT_ROOT)/build/scanflush/negative.log 2>&1; then \
	  echo "scan-flush-negative: the flush passed a broken chain"; exit 1; \
	fi
	grep -E '^4 .* FAIL$$' $(PROJECT_ROOT)/build/scanflush/negative.log
	tail -1 $(PROJECT_ROOT)/build/scanflush/negative.log
	@echo "scan-flush-negative: failed as expected"
