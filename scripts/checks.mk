# Project checks that signoff does not make
#   make fourstate     four-state Icarus run of both levels after each reset
#   make scan-flush    scan shift through every chain of each level's newest
#                      database (final, 4_cts or 3_place), SCAN_LEVELS picks levels

BUILD ?= build
KIT_LIB_DIR ?= $(BUILD)/kit/lib
SCAN_LEVELS ?= rop_slice rop_top

.PHONY: fourstate scan-flush

fourstate:
	@bash scripts/fourstate/run.sh rtl $(BUILD)/checks/fourstate

scan-flush: $(KIT_LIB_DIR)/.unpacked
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  echo "== scan flush $$level"; \
	  python3 scripts/scan_flush/flush.py $$level --out $(BUILD)/checks/scan_flush/$$level || status=1; \
	done; \
	exit $$status
