# Project checks that signoff does not make
#   make fourstate     four-state Icarus run of both levels after each reset
#   make scan-flush    scan shift through every chain of each level's newest
#                      database (final, 4_cts or 3_place), SCAN_LEVELS picks levels
#   make check-ir-top  the top's IR drop down to the points on the slices' pins
#                      where the slice's own run draws its current, after
#                      both levels' sign-off runs
#   make spare-inventory
#                      the spare cells of each level's final database by kind,
#                      place, clock, chain and use; SPARE_FROM is the build
#                      folder read, SPARE_OUT the tables' folder and SPARE_RUNS
#                      names the runs (rop_slice=S16 rop_top=T23)
#   make layer-compare LEVEL=rop_slice [A0=...] [A1=...] [COMPARE_NAME=...]
#                      A1's GDS against A0's, layer by layer, failing on a
#                      difference outside the interconnect and via layers;
#                      COMPARE_FLAGS=--flat skips the cell-by-cell pass

BUILD ?= build
KIT_LIB_DIR ?= $(BUILD)/kit/lib
SCAN_LEVELS ?= rop_slice rop_top
SPARE_FROM ?= $(BUILD)
SPARE_OUT ?= $(BUILD)/checks/spares
SPARE_RUNS ?=
A0 ?= $(BUILD)/$(LEVEL)/final.gds
A1 ?= $(BUILD)/$(LEVEL)_a1/final.gds
COMPARE_TILE ?= 20
COMPARE_THREADS ?= 2
COMPARE_FLAGS ?=
COMPARE_NAME ?= $(LEVEL)

.PHONY: fourstate scan-flush check-ir-top spare-inventory layer-compare

fourstate:
	@bash scripts/fourstate/run.sh rtl $(BUILD)/checks/fourstate

scan-flush: $(KIT_LIB_DIR)/.unpacked
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  echo "== scan flush $$level"; \
	  python3 scripts/scan_flush/flush.py $$level --out $(BUILD)/checks/scan_flush/$$level || status=1; \
	done; \
	exit $$status

check-ir-top:
	@mkdir -p $(BUILD)/checks
	@slice_mw=$$(python3 -c "import json; print(json.load(open('$(BUILD)/signoff/rop_slice/report.json'))['figures']['power_mw'])") && \
	limit=$$(python3 -c "import tomllib; print(tomllib.load(open('signoff/rop_top.limits.toml', 'rb'))['limits']['ir_drop_pct'])") && \
	TOP_DB=$(BUILD)/rop_top/final.odb POWER_TSV=$(BUILD)/signoff/rop_top/power/instances.tsv \
	  SLICE_IR=$(BUILD)/signoff/rop_slice/ir SLICE_MW=$$slice_mw SOURCES=signoff/rop_top.power.toml LIMIT_PCT=$$limit OUT_DIR=$(BUILD)/checks/ir_top \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_ir_top.tcl > $(BUILD)/checks/ir_top.log 2>&1; \
	status=$$?; grep -E "^(ok|FAIL) " $(BUILD)/checks/ir_top.log || { echo "FAIL ir-top: no result"; status=1; }; \
	exit $$status

spare-inventory:
	@mkdir -p $(SPARE_OUT) $(BUILD)/checks
	@status=0; \
	for level in rop_slice rop_top; do \
	  run=$$(printf '%s\n' $(SPARE_RUNS) | sed -n "s/^$$level=//p"); \
	  out=$(SPARE_OUT)/spares_$$level$${run:+_$$run}.csv; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level DB=$(SPARE_FROM)/$$level/final.odb OUT=$$out RUN=$$run \
	    openroad -no_splash -no_init -threads 1 -exit scripts/spare_inventory.tcl \
	    > $(BUILD)/checks/spare_inventory_$$level.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/spare_inventory_$$level.log; echo "FAIL spare inventory $$level"; status=1; continue; }; \
	  grep -A12 "^spare inventory" $(BUILD)/checks/spare_inventory_$$level.log | grep -v "^  chain"; \
	done; \
	exit $$status

layer-compare:
	@test -n "$(LEVEL)" || { echo "FAIL layer compare: give LEVEL=rop_slice or LEVEL=rop_top"; exit 1; }
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; $(PYTHON_EXE) scripts/layer_compare.py $(LEVEL) $(A0) $(A1) \
	  --tile $(COMPARE_TILE) --threads $(COMPARE_THREADS) $(COMPARE_FLAGS) | tee $(BUILD)/checks/layer_compare_$(COMPARE_NAME).log
