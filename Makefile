# yttrialite-rop
#
# Physical flow, slice first, then the top on the slice's placed abstract:
#   make synth-slice       netlist and database with scan flops (build/rop_slice/1_synth.*)
#   make floorplan-slice   outline, SRAM row, pins, welltaps, power grid (2_floorplan.odb)
#   make place-slice       placed and repaired slice (3_place.odb)
#   make groute-slice      global route of the placed slice, usage map and overflow
#   make abstract-slice    LEF and SS/TT/FF timing views of the placed slice
#   make synth-top floorplan-top place-top
#   make groute-top        global route of the placed top, usage map and overflow
#   make count             trial synthesis counts per unit at LANES=4 and LANES=2,
#                          and of the top (runs/synth_counts.rst)
#   make ci-slice          slice through global placement, failing on constraint,
#                          macro or supply faults
#   make check-floorplan   placed slice and top against the floorplan targets
#
# Stages rerun when the content of their inputs changes: each has a stamp
# (build/LEVEL/stamps/STAGE.hash) that scripts/flow/stamp.py rewrites only on
# a change of the hashed files and settings. The scan stage hashes the netlist
# too, so a synthesis that gives the same netlist stops there.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
# Python with the klayout module, for the layout pictures
PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)
THREADS ?= 8
BUILD := build
KIT_LIB_DIR := $(BUILD)/kit/lib
STAMP := python3 scripts/flow/stamp.py
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export FLOW_HOME PYTHON_EXE KIT_LIB_DIR

.PHONY: all synth-slice floorplan-slice place-slice groute-slice abstract-slice \
  synth-top floorplan-top place-top groute-top count ci-slice check-floorplan FORCE
all: place-top

FLOW_LIB := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/report.tcl flow/lib/dft.tcl flow/lib/pins.tcl \
  scripts/flow/layout_image.py

# Run a stage: $(call run,LEVEL,STAGE SCRIPT,LOG NAME[,ENV])
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(4) $(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -25 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

define yosys
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) yosys $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -25 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

# ---------------------------------------------------------------------------
# kit: run-time copies of the ASAP7 Liberty, unzipped for yosys

$(BUILD)/kit/stamps/lib.hash: FORCE
	@$(STAMP) $@ -- FLOW_HOME=$(FLOW_HOME)

$(KIT_LIB_DIR)/.unpacked: $(BUILD)/kit/stamps/lib.hash
	@mkdir -p $(KIT_LIB_DIR)
	@for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(KIT_LIB_DIR)/$$name ;; *) cp $$file $(KIT_LIB_DIR)/$$name ;; esac; \
	done
	@touch $@


# ---------------------------------------------------------------------------
# slice

SLICE := $(BUILD)/rop_slice
SLICE_RTL = $(shell python3 scripts/flow/rtl_files.py rop_slice rtl)
SLICE_SDC := constraints/rop_slice.func.sdc
LANES ?= 4

$(SLICE)/stamps/synth.hash: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/synth.tcl flow/lib/kit.tcl flow/rop_slice/setup.tcl \
	  scripts/flow/rtl_files.py -- LANES=4
$(SLICE)/stamps/scan.hash: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ $(SLICE)/1_synth.v flow/stages/synth.tcl $(FLOW_LIB) flow/rop_slice/setup.tcl
$(SLICE)/stamps/floorplan.hash: FORCE
	@$(STAMP) $@ flow/stages/floorplan.tcl flow/rop_slice/floorplan.tcl $(FLOW_LIB) flow/rop_slice/setup.tcl
$(SLICE)/stamps/place.hash: FORCE
	@$(STAMP) $@ flow/stages/place.tcl flow/rop_slice/clock.tcl flow/rop_slice/eco.tcl \
	  $(FLOW_LIB) flow/rop_slice/setup.tcl $(SLICE_SDC)
$(SLICE)/stamps/groute.hash: FORCE
	@$(STAMP) $@ flow/stages/groute.tcl $(FLOW_LIB) scripts/flow/congestion_map.py flow/rop_slice/setup.tcl $(SLICE_SDC)
$(SLICE)/stamps/abstract.hash: FORCE
	@$(STAMP) $@ flow/stages/abstract.tcl $(FLOW_LIB) flow/rop_slice/setup.tcl $(SLICE_SDC)

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth.hash $(KIT_LIB_DIR)/.unpacked
	$(call yosys,rop_slice,LANES=4,1_synth)
$(SLICE)/1_synth.odb: $(SLICE)/stamps/scan.hash
	$(call run,rop_slice,flow/stages/synth.tcl,1_synth)
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(SLICE)/stamps/floorplan.hash
	$(call run,rop_slice,flow/stages/floorplan.tcl,2_floorplan)
$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb $(SLICE)/stamps/place.hash
	$(call run,rop_slice,flow/stages/place.tcl,3_place)
$(SLICE)/reports/3_groute_summary.rpt: $(SLICE)/3_place.odb $(SLICE)/stamps/groute.hash
	$(call run,rop_slice,flow/stages/groute.tcl,3_groute)
$(SLICE)/abstract/rop_slice.lef: $(SLICE)/3_place.odb $(SLICE)/stamps/abstract.hash
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_SS,CORNER=SS)
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_TT,CORNER=TT)
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_FF,CORNER=FF)

synth-slice: $(SLICE)/1_synth.odb
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
groute-slice: $(SLICE)/reports/3_groute_summary.rpt
abstract-slice: $(SLICE)/abstract/rop_slice.lef

# ---------------------------------------------------------------------------
# top

TOP := $(BUILD)/rop_top
TOP_RTL = $(shell python3 scripts/flow/rtl_files.py rop_top rtl)
TOP_SDC := constraints/rop_top.func.sdc

$(TOP)/stamps/synth.hash: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/synth.tcl flow/lib/kit.tcl flow/rop_top/setup.tcl \
	  scripts/flow/rtl_files.py

SLICE_VIEWS := $(SLICE)/abstract/rop_slice.lef $(foreach corner,SS TT FF,$(SLICE)/abstract/rop_slice_$(corner).lib)

$(TOP)/stamps/scan.hash: $(TOP)/1_synth.v $(SLICE)/abstract/rop_slice.lef FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(SLICE_VIEWS) flow/stages/synth.tcl $(FLOW_LIB) \
	  flow/rop_top/setup.tcl
$(TOP)/stamps/floorplan.hash: FORCE
	@$(STAMP) $@ flow/stages/floorplan.tcl flow/rop_top/floorplan.tcl $(FLOW_LIB) flow/rop_top/setup.tcl
$(TOP)/stamps/place.hash: FORCE
	@$(STAMP) $@ flow/stages/place.tcl flow/rop_top/clock.tcl flow/rop_top/eco.tcl \
	  $(FLOW_LIB) flow/rop_top/setup.tcl $(TOP_SDC)
$(TOP)/stamps/groute.hash: FORCE
	@$(STAMP) $@ flow/stages/groute.tcl $(FLOW_LIB) scripts/flow/congestion_map.py flow/rop_top/setup.tcl $(TOP_SDC)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.hash $(KIT_LIB_DIR)/.unpacked
	$(call yosys,rop_top,,1_synth)
$(TOP)/1_synth.odb: $(TOP)/stamps/scan.hash
	$(call run,rop_top,flow/stages/synth.tcl,1_synth)
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP)/stamps/floorplan.hash
	$(call run,rop_top,flow/stages/floorplan.tcl,2_floorplan)
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/stamps/place.hash
	$(call run,rop_top,flow/stages/place.tcl,3_place)
$(TOP)/reports/3_groute_summary.rpt: $(TOP)/3_place.odb $(TOP)/stamps/groute.hash
	$(call run,rop_top,flow/stages/groute.tcl,3_groute)

synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/reports/3_groute_summary.rpt

# ---------------------------------------------------------------------------
# trial synthesis counts, both accepted lane settings

COUNT := $(BUILD)/count

$(COUNT)/stamps/count.hash: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/synth.tcl flow/lib/kit.tcl flow/rop_slice/setup.tcl \
	  scripts/flow/rtl_files.py scripts/flow/synth_counts.py

count: $(COUNT)/stamps/count.hash $(KIT_LIB_DIR)/.unpacked $(TOP)/1_synth.v
	$(call yosys,count,LEVEL=rop_slice BUILD_DIR=$(COUNT) LANES=4 SYNTH_TAG=lanes4,lanes4)
	$(call yosys,count,LEVEL=rop_slice BUILD_DIR=$(COUNT) LANES=2 SYNTH_TAG=lanes2,lanes2)
	python3 scripts/flow/synth_counts.py $(COUNT)/reports/lanes4_stat.json \
	  $(COUNT)/reports/lanes2_stat.json $(TOP)/reports/1_synth_stat.json > runs/synth_counts.rst

# ---------------------------------------------------------------------------
# floorplan targets and the CI flow through global placement

check-floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(call run,rop_slice,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E "^(ok|FAIL) |^floorplan" $(SLICE)/logs/check_floorplan.log
	$(call run,rop_top,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E "^(ok|FAIL) |^floorplan" $(TOP)/logs/check_floorplan.log

# The placed database is build/rop_slice/3_1_global.odb, which CI also hands
# to signoff run --early.
ci-slice: $(SLICE)/2_floorplan.odb
	$(call run,rop_slice,flow/stages/place.tcl,ci_global,STOP_AFTER=global)
	$(call run,rop_slice,flow/stages/checks.tcl,ci_checks,STAGE=3_1_global)
	@grep -E "^FAULT|^checks on" $(SLICE)/logs/ci_checks.log
	$(call run,rop_slice,scripts/check_floorplan.tcl,ci_floorplan,STAGE=3_1_global)
	@grep -E "^(ok|FAIL) |^floorplan" $(SLICE)/logs/ci_floorplan.log

FORCE:

# ---------------------------------------------------------------------------
# continuous integration: testbenches, mutants, model, cases, the slice
# through global placement and early sign-off of both levels (scripts/ci.sh)

.PHONY: ci
ci:
	@bash scripts/ci.sh
include model/model.mk
