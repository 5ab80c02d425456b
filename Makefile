# yttrialite-rop
#
# Physical flow, slice first, then the top on the slice's placed abstract:
#   make synth-slice       netlist and database with scan flops (build/rop_slice/1_synth.*)
#   make floorplan-slice   outline, SRAM row, pins, welltaps, power grid (2_floorplan.odb)
#   make place-slice       placed and repaired slice (3_place.odb)
#   make groute-slice      global route of the placed slice, usage map and overflow
#   make abstract-slice    LEF and SS/TT/FF timing views of the placed slice
#   make eco-slice         A1 Change 1 wired into the routed slice (build/rop_slice_a1/)
#   make eco-top           A1 of the top without Change 2: A0's top with the A1 slices (build/rop_top_a1/)
#   make eco-top-change2   A1 of the top with Change 2 wired into its spares (build/rop_top_a1_change2/)
#   make synth-top floorplan-top place-top
#   make groute-top        global route of the placed top, usage map and overflow
#   make count             trial synthesis counts per unit at LANES=4 and LANES=2,
#                          and of the top (runs/synth_counts.rst)
#   make ci-slice          slice through global placement, failing on constraint,
#                          macro or supply faults
#   make check-floorplan   placed slice and top against the floorplan targets
#   make handoff LEVEL=... hand-off views of one level's final database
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
# each step's times and peak memory, one line a step in build/steps.tsv
STEPS_LOG := $(BUILD)/steps.tsv
TIMED = python3 scripts/flow/timed.py $(STEPS_LOG)

export FLOW_HOME PYTHON_EXE KIT_LIB_DIR

.PHONY: all synth-slice floorplan-slice place-slice groute-slice cts-slice route-slice final-slice \
  abstract-slice synth-top floorplan-top place-top groute-top cts-top route-top repair-top final-top count ci-slice \
  check-floorplan FORCE
all: final-top

FLOW_LIB := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/report.tcl flow/lib/dft.tcl flow/lib/pins.tcl \
  flow/lib/clock.tcl flow/lib/spares.tcl flow/lib/route_probe.tcl scripts/flow/layout_image.py

# Run a stage: $(call run,LEVEL,STAGE SCRIPT,LOG NAME[,ENV])
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(4) $(TIMED) $(1)/$(3) -- $(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -25 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

define yosys
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) yosys $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) $(TIMED) $(1)/$(3) -- yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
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
$(SLICE)/1_synth.v: $(SLICE)/stamps/synth.hash $(KIT_LIB_DIR)/.unpacked
	$(call yosys,rop_slice,LANES=4,1_synth)
$(SLICE)/1_synth.odb: $(SLICE)/stamps/scan.hash
	$(call run,rop_slice,flow/stages/synth.tcl,1_synth)
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(SLICE)/stamps/floorplan.hash
	$(call run,rop_slice,flow/stages/floorplan.tcl,2_floorplan)

synth-slice: $(SLICE)/1_synth.odb
floorplan-slice: $(SLICE)/2_floorplan.odb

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
$(TOP)/1_synth.v: $(TOP)/stamps/synth.hash $(KIT_LIB_DIR)/.unpacked
	$(call yosys,rop_top,,1_synth)
$(TOP)/1_synth.odb: $(TOP)/stamps/scan.hash
	$(call run,rop_top,flow/stages/synth.tcl,1_synth)
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP)/stamps/floorplan.hash
	$(call run,rop_top,flow/stages/floorplan.tcl,2_floorplan)

synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb

# ---------------------------------------------------------------------------
# stages from placement on, the same at both levels
#   3_1_global  global placement and spare cells      place.tcl
#   3_place     electrical and setup repair           resize.tcl
#   4_1_tree    clock tree, SRAMs on early taps       cts.tcl
#   4_2_scan    scan chains by clock leaf             scan.tcl
#   4_3_repair  setup and hold repair                 cts_repair.tcl
#   4_cts       hold repair in scan shift             cts_shift.tcl
#   5_route     global and detailed route, fill       route.tcl
#   5_2_repair  clock leaves, repair and whole        clock_probe.tcl, routed_repair.tcl
#               detailed route
#   5_3_swap    Vt swaps for hold on the routed top   hold_swap.tcl
#   5_4_mesh    the top's M9 and M7 supply straps     mesh.tcl
#   final       database, DEF, netlist and GDS        final.tcl, scripts/flow/gds.py
# The top's chains run through the slice's, so its clock tree stage also
# hashes the slice's chain list.

LEVEL_SETUP = flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl constraints/$*.func.sdc constraints/$*.shift.sdc
# settings of the stages after detailed routing (the top's), hashed by those stages only
CLOSURE_SETUP = $(wildcard flow/$*/closure.tcl)
CTS_EXTRA_rop_slice :=
CTS_EXTRA_rop_top := $(SLICE)/reports/scan_chains.tsv

$(BUILD)/%/stamps/place.hash: FORCE
	@$(STAMP) $@ flow/stages/place.tcl $(FLOW_LIB) $(LEVEL_SETUP)
$(BUILD)/%/stamps/resize.hash: FORCE
	@$(STAMP) $@ flow/stages/resize.tcl $(FLOW_LIB) $(LEVEL_SETUP)
$(BUILD)/%/stamps/cts.hash: FORCE
	@$(STAMP) $@ flow/stages/cts.tcl flow/stages/scan.tcl flow/stages/cts_repair.tcl flow/stages/cts_shift.tcl \
	  $(FLOW_LIB) $(LEVEL_SETUP) $(CTS_EXTRA_$*)
$(BUILD)/%/stamps/route.hash: FORCE
	@$(STAMP) $@ flow/stages/route.tcl $(FLOW_LIB) $(LEVEL_SETUP)
$(BUILD)/%/stamps/routed_repair.hash: FORCE
	@$(STAMP) $@ flow/stages/extract.tcl flow/stages/clock_probe.tcl flow/stages/routed_repair.tcl $(FLOW_LIB) \
	  $(LEVEL_SETUP) $(CLOSURE_SETUP)
$(BUILD)/%/stamps/final.hash: FORCE
	@$(STAMP) $@ flow/stages/final.tcl scripts/flow/gds.py $(FLOW_LIB) $(LEVEL_SETUP) $(CLOSURE_SETUP)
$(BUILD)/%/stamps/groute.hash: FORCE
	@$(STAMP) $@ flow/stages/groute.tcl scripts/flow/congestion_map.py $(FLOW_LIB) $(LEVEL_SETUP)

$(TOP)/4_cts.odb: $(SLICE)/reports/scan_chains.tsv
# under make -j the stamp must wait for the list that it hashes
$(TOP)/stamps/cts.hash: $(SLICE)/reports/scan_chains.tsv
$(BUILD)/%/3_1_global.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/stamps/place.hash
	$(call run,$*,flow/stages/place.tcl,3_1_global)
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_global.odb $(BUILD)/%/stamps/resize.hash
	$(call run,$*,flow/stages/resize.tcl,3_place)
$(BUILD)/%/reports/3_groute_summary.rpt: $(BUILD)/%/3_place.odb $(BUILD)/%/stamps/groute.hash
	$(call run,$*,flow/stages/groute.tcl,3_groute)
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(BUILD)/%/stamps/cts.hash
	$(call run,$*,flow/stages/cts.tcl,4_1_tree)
	$(call run,$*,flow/stages/scan.tcl,4_2_scan)
	$(call run,$*,flow/stages/cts_repair.tcl,4_3_repair)
	$(call run,$*,flow/stages/cts_shift.tcl,4_cts)
$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/stamps/route.hash
	$(call run,$*,flow/stages/route.tcl,5_route)
$(BUILD)/%/final.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/stamps/final.hash
	$(call run,$*,flow/stages/final.tcl,final)
	@echo "== $* gds"
	@$(TIMED) $*/gds -- $(PYTHON_EXE) scripts/flow/gds.py $* $(BUILD)/$* > $(BUILD)/$*/logs/gds.log 2>&1 \
	  || (tail -25 $(BUILD)/$*/logs/gds.log; exit 1)

# A repair on the top's routed database (5_2_repair): clock leaves from the
# clock figures at SS and at FF (one session each), electrical and hold
# repair on its extraction, then a whole detailed route along its guides.
$(TOP)/5_2_repair.odb: $(TOP)/5_route.odb $(TOP)/stamps/routed_repair.hash
	$(call run,rop_top,flow/stages/extract.tcl,5_route_extract,EXTRACT_STAGE=5_route)
	$(call run,rop_top,flow/stages/clock_probe.tcl,5_route_clock_SS,PROBE_STAGE=5_route CORNER=SS)
	$(call run,rop_top,flow/stages/clock_probe.tcl,5_route_clock_FF,PROBE_STAGE=5_route CORNER=FF)
	$(call run,rop_top,flow/stages/routed_repair.tcl,5_2_repair)
repair-top: $(TOP)/5_2_repair.odb

# The top's hold misses after the routed repair are taken by Vt swaps on the
# routed database (5_3_swap), from which its final stage starts.
$(BUILD)/%/stamps/hold_swap.hash: FORCE
	@$(STAMP) $@ flow/stages/extract.tcl flow/stages/hold_swap.tcl $(FLOW_LIB) $(LEVEL_SETUP) $(CLOSURE_SETUP)
$(TOP)/5_3_swap.odb: $(TOP)/5_2_repair.odb $(TOP)/stamps/hold_swap.hash
	$(call run,rop_top,flow/stages/extract.tcl,5_2_repair_extract,EXTRACT_STAGE=5_2_repair)
	$(call run,rop_top,flow/stages/hold_swap.tcl,5_3_swap)

# The top's supply mesh above its routing: M9 laid from the bump columns and
# M7 straps between the slice grid's pairs (5_4_mesh), from which its final
# stage starts.
$(BUILD)/%/stamps/mesh.hash: FORCE
	@$(STAMP) $@ flow/stages/mesh.tcl flow/$*/mesh.tcl $(FLOW_LIB) $(LEVEL_SETUP) $(CLOSURE_SETUP)
$(TOP)/5_4_mesh.odb: $(TOP)/5_3_swap.odb $(TOP)/stamps/mesh.hash
	$(call run,rop_top,flow/stages/mesh.tcl,5_4_mesh)
$(TOP)/final.odb: $(TOP)/5_4_mesh.odb

# The top's GDS takes the slice's in.
$(SLICE)/final.gds: $(SLICE)/final.odb
$(TOP)/final.odb: $(SLICE)/final.gds

# The slice's chain list comes with its clock tree database.
$(SLICE)/reports/scan_chains.tsv: $(SLICE)/4_cts.odb

# slice views for the top, from the final database, one corner a session
$(SLICE)/stamps/abstract.hash: FORCE
	@$(STAMP) $@ flow/stages/abstract.tcl $(FLOW_LIB) flow/rop_slice/setup.tcl flow/rop_slice/clock.tcl \
	  $(SLICE_SDC)
$(SLICE)/abstract/rop_slice.lef: $(SLICE)/final.odb $(SLICE)/stamps/abstract.hash
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_SS,CORNER=SS)
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_TT,CORNER=TT)
	$(call run,rop_slice,flow/stages/abstract.tcl,abstract_FF,CORNER=FF)

# ---------------------------------------------------------------------------
# A1 Change 1, metal-only on the routed slice: the RTL, the documents and the
# reference model with the change's patches applied to a copy, the bench's
# cases from that model, then the spare gates wired into A0's final database,
# the touched nets routed again and the GDS merged

SLICE_A1 := $(BUILD)/rop_slice_a1
# the ECO stage and what it sources, at both levels
ECO_FILES := flow/stages/eco.tcl flow/stages/eco_route.tcl flow/lib/slice_views.tcl flow/lib/hold_wires.tcl \
  scripts/flow/def_routes.py scripts/flow/gds.py
CHANGE1_PATCHES := eco/change1.rtl.patch eco/change1.spec.patch eco/change1.model.patch

$(SLICE_A1)/stamps/sources.hash: FORCE
	@$(STAMP) $@ $(CHANGE1_PATCHES) $(wildcard rtl/*.sv) doc/specification.rst doc/interface.rst \
	  model/rop_model.py tests/gen_cases.py
$(SLICE_A1)/rtl/.patched: $(SLICE_A1)/stamps/sources.hash
	@rm -rf $(SLICE_A1)/rtl $(SLICE_A1)/doc $(SLICE_A1)/model $(SLICE_A1)/tests
	@mkdir -p $(SLICE_A1)/rtl $(SLICE_A1)/doc $(SLICE_A1)/model $(SLICE_A1)/tests
	@cp rtl/*.sv $(SLICE_A1)/rtl/
	@cp doc/specification.rst doc/interface.rst $(SLICE_A1)/doc/
	@cp model/rop_model.py $(SLICE_A1)/model/
	@cp tests/gen_cases.py $(SLICE_A1)/tests/
	@for patch in $(CHANGE1_PATCHES); do patch -s -p1 -d $(SLICE_A1) < $$patch || exit 1; done
	@mkdir -p $(SLICE_A1)/logs
	@python3 $(SLICE_A1)/tests/gen_cases.py > $(SLICE_A1)/logs/gen_cases.log
	@touch $@

$(SLICE_A1)/stamps/eco.hash: FORCE
	@$(STAMP) $@ $(ECO_FILES) flow/rop_slice/eco_change1.tcl $(FLOW_LIB) \
	  flow/rop_slice/setup.tcl flow/rop_slice/clock.tcl $(SLICE_SDC)
$(SLICE_A1)/final.odb: $(SLICE)/final.odb $(SLICE_A1)/stamps/eco.hash
	@mkdir -p $(SLICE_A1)/logs
	@echo "== rop_slice A1 eco_change1"
	@LEVEL=rop_slice BUILD_DIR=$(SLICE_A1) ECO_CHANGE=change1 ECO_START=$(SLICE)/final.odb THREADS=$(THREADS) \
	  $(TIMED) rop_slice_a1/eco_change1 -- $(OPENROAD) flow/stages/eco.tcl > $(SLICE_A1)/logs/eco_change1.log 2>&1 \
	  || (tail -25 $(SLICE_A1)/logs/eco_change1.log; exit 1)
	@echo "== rop_slice A1 gds"
	@$(TIMED) rop_slice_a1/gds -- $(PYTHON_EXE) scripts/flow/gds.py rop_slice $(SLICE_A1) > $(SLICE_A1)/logs/gds.log 2>&1 \
	  || (tail -25 $(SLICE_A1)/logs/gds.log; exit 1)

# the A1 slice's own LEF and timing views, for the A1 tops, one corner a session
$(SLICE_A1)/stamps/abstract.hash: FORCE
	@$(STAMP) $@ flow/stages/abstract.tcl $(FLOW_LIB) flow/rop_slice/setup.tcl flow/rop_slice/clock.tcl \
	  $(SLICE_SDC)
$(SLICE_A1)/abstract/rop_slice.lef: $(SLICE_A1)/final.odb $(SLICE_A1)/stamps/abstract.hash
	@for corner in SS TT FF; do \
	  echo "== rop_slice A1 abstract_$$corner"; \
	  LEVEL=rop_slice BUILD_DIR=$(SLICE_A1) CORNER=$$corner $(TIMED) rop_slice_a1/abstract_$$corner -- \
	    $(OPENROAD) flow/stages/abstract.tcl > $(SLICE_A1)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -25 $(SLICE_A1)/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: eco-slice abstract-slice-a1
eco-slice: $(SLICE_A1)/final.odb $(SLICE_A1)/rtl/.patched
abstract-slice-a1: $(SLICE_A1)/abstract/rop_slice.lef

# ---------------------------------------------------------------------------
# A1 of the top, on A0's routed top, in two versions: rop_top_a1 has Change 1
# in its slices only, so its database is A0's and its GDS takes the A1
# slice's; rop_top_a1_change2 has Change 2 wired into the top's spares on
# top of that. Each version's sources are a copy of the tracked files with
# the RTL, bench and specification patches of its changes, and its cases
# come from the patched model.

TOP_A1 := $(BUILD)/rop_top_a1
TOP_A1_CHANGE2 := $(BUILD)/rop_top_a1_change2

# $(call a1_tree,FOLDER,CHANGES): each change's RTL, bench, specification
# and, where it has one, constraints patch, in the order of the changes
define a1_tree
	@rm -rf $(1)/tree
	@mkdir -p $(1)/tree $(1)/logs
	@git ls-files -- . ':!runs' ':!tests/cases' | tar -cf - -T - | tar -xf - -C $(1)/tree
	@for patch in $(foreach change,$(2),eco/$(change).rtl.patch eco/$(change).tb.patch eco/$(change).spec.patch \
	    $(wildcard eco/$(change).sdc.patch)); do \
	  patch -s -p1 -d $(1)/tree --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(1)/tree && python3 tests/gen_cases.py > ../logs/gen_cases.log
	@touch $(1)/tree/.patched
endef

$(TOP_A1)/stamps/sources.hash: FORCE
	@$(STAMP) $@ $(wildcard eco/change1.*.patch) $(shell git ls-files -- . ':!runs' ':!tests/cases')
$(TOP_A1)/tree/.patched: $(TOP_A1)/stamps/sources.hash
	$(call a1_tree,$(TOP_A1),change1)
$(TOP_A1_CHANGE2)/stamps/sources.hash: FORCE
	@$(STAMP) $@ $(wildcard eco/change[12].*.patch) $(shell git ls-files -- . ':!runs' ':!tests/cases')
$(TOP_A1_CHANGE2)/tree/.patched: $(TOP_A1_CHANGE2)/stamps/sources.hash
	$(call a1_tree,$(TOP_A1_CHANGE2),change1 change2)

# A0's top metal with the A1 slices' GDS merged in
$(TOP_A1)/final.odb: $(TOP)/final.odb $(SLICE_A1)/final.odb
	@mkdir -p $(TOP_A1)/logs
	@echo "== rop_top A1 on A0's top metal"
	@cp $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP_A1)/
	@sed 's|^gds $(SLICE)/final.gds$$|gds $(SLICE_A1)/final.gds|' $(TOP)/final_views.txt > $(TOP_A1)/final_views.txt
	@grep -qx "gds $(SLICE_A1)/final.gds" $(TOP_A1)/final_views.txt \
	  || (echo "no slice GDS line in $(TOP)/final_views.txt"; exit 1)
	@$(TIMED) rop_top_a1/gds -- $(PYTHON_EXE) scripts/flow/gds.py rop_top $(TOP_A1) > $(TOP_A1)/logs/gds.log 2>&1 \
	  || (tail -25 $(TOP_A1)/logs/gds.log; exit 1)

$(TOP_A1_CHANGE2)/stamps/eco.hash: FORCE
	@$(STAMP) $@ $(ECO_FILES) flow/rop_top/eco_change2.tcl $(FLOW_LIB) flow/rop_top/setup.tcl flow/rop_top/clock.tcl \
	  $(TOP_SDC)
# The stage times the change on the constraints of A1 with Change 2, so it
# hangs on their content, not on the tree's date: the tree is laid again
# whenever any tracked file changes, a document or a record too.
$(TOP_A1_CHANGE2)/stamps/eco_sdc.hash: $(TOP_A1_CHANGE2)/tree/.patched FORCE
	@$(STAMP) $@ $(TOP_A1_CHANGE2)/tree/constraints/rop_top.func.sdc
$(TOP_A1_CHANGE2)/final.odb: $(TOP_A1)/final.odb $(TOP_A1_CHANGE2)/stamps/eco.hash $(TOP_A1_CHANGE2)/stamps/eco_sdc.hash \
  $(SLICE_A1)/abstract/rop_slice.lef
	@mkdir -p $(TOP_A1_CHANGE2)/logs
	@echo "== rop_top A1 eco_change2"
	@LEVEL=rop_top BUILD_DIR=$(TOP_A1_CHANGE2) ECO_CHANGE=change2 ECO_START=$(TOP_A1)/final.odb THREADS=$(THREADS) \
	  SDC_FUNC=$(TOP_A1_CHANGE2)/tree/constraints/rop_top.func.sdc SLICE_VIEWS=$(SLICE_A1)/abstract \
	  $(TIMED) rop_top_a1_change2/eco_change2 --slot large:2 -- $(OPENROAD) flow/stages/eco.tcl \
	  > $(TOP_A1_CHANGE2)/logs/eco_change2.log 2>&1 \
	  || (tail -25 $(TOP_A1_CHANGE2)/logs/eco_change2.log; exit 1)
	@echo "== rop_top A1 change2 gds"
	@$(TIMED) rop_top_a1_change2/gds -- $(PYTHON_EXE) scripts/flow/gds.py rop_top $(TOP_A1_CHANGE2) > $(TOP_A1_CHANGE2)/logs/gds.log 2>&1 \
	  || (tail -25 $(TOP_A1_CHANGE2)/logs/gds.log; exit 1)

.PHONY: eco-top eco-top-change2
eco-top: $(TOP_A1)/final.odb $(TOP_A1)/tree/.patched
eco-top-change2: $(TOP_A1_CHANGE2)/final.odb $(TOP_A1_CHANGE2)/tree/.patched

place-slice: $(SLICE)/3_place.odb
groute-slice: $(SLICE)/reports/3_groute_summary.rpt
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_route.odb
final-slice: $(SLICE)/final.odb
abstract-slice: $(SLICE)/abstract/rop_slice.lef
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/reports/3_groute_summary.rpt
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/final.odb

# No file is intermediate, so stamps and databases made by pattern rules are
# kept and a missing one is made again alone. With .SECONDARY, which makes
# every target intermediate, GNU make 4.4.1 ran the stage before a missing
# database again for "unknown reasons" (--debug=why): the top's routed
# repair when the swap or the mesh database was missing.
.NOTINTERMEDIATE:
.PRECIOUS: $(BUILD)/%/3_1_global.odb $(BUILD)/%/3_place.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_route.odb $(TOP)/5_2_repair.odb \
  $(BUILD)/%/final.odb $(SLICE_A1)/final.odb $(TOP_A1)/final.odb $(TOP_A1_CHANGE2)/final.odb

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

# ---------------------------------------------------------------------------
# the project's own checks on the final databases, outside CI

.PHONY: check-final check-spares flat-timing signoff
check-final: $(SLICE)/final.odb $(TOP)/final.odb
	$(call run,rop_slice,scripts/check_floorplan.tcl,check_final,STAGE=final)
	@grep -E "^(ok|FAIL) |^floorplan" $(SLICE)/logs/check_final.log
	$(call run,rop_top,scripts/check_floorplan.tcl,check_final,STAGE=final)
	@grep -E "^(ok|FAIL) |^floorplan" $(TOP)/logs/check_final.log

check-spares: $(SLICE)/final.odb $(TOP)/final.odb
	$(call run,rop_slice,scripts/check_spares.tcl,check_spares,STAGE=final)
	@grep -E "^(ok|FAIL) " $(SLICE)/logs/check_spares.log
	$(call run,rop_top,scripts/check_spares.tcl,check_spares,STAGE=final)
	@grep -E "^(ok|FAIL) " $(TOP)/logs/check_spares.log

# flat timing across the hierarchy, both modes at SS and FF: A0, and A1
# with and without Change 2 on the A1 slice's netlist and parasitics
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
# $(call flat,TOP,SLICE)
define flat
	@mkdir -p $(BUILD)/flat
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(BUILD)/flat/$$([ $(1) = rop_top ] || echo $(1)_)$$run.log; \
	  TOP=$(1) SLICE=$(2) MODE=$${run%_*} CORNER=$${run#*_} $(TIMED) flat/$(1)_$$run -- \
	    sta -no_init -no_splash -exit scripts/flat/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(ok|FAIL) " $$log || { echo "FAIL flat $(1) $$run: no result"; failed=1; }; \
	done; exit $$failed
endef
.PHONY: flat-timing-a1
flat-timing: $(SLICE)/final.odb $(TOP)/final.odb
	$(call flat,rop_top,rop_slice)
flat-timing-a1: $(SLICE_A1)/final.odb $(TOP_A1)/final.odb $(TOP_A1_CHANGE2)/final.odb
	$(call flat,rop_top_a1,rop_slice_a1)
	$(call flat,rop_top_a1_change2,rop_slice_a1)

# The release run: every level from a clean checkout to GDS, A1 of both
# levels, the sign-off command on each configuration and the project's own
# checks, in one make, with the steps that don't wait on each other side by
# side (SIGNOFF_JOBS at once, and at most two of the top's sign-off runs and
# Change 2's ECO, which take up to 15 and 28 GB). Each step runs
# even when another failed. The runs apply the release bars, so each run's
# figures are compared with runs/signoff.csv; make record writes that file
# again after a change that moves them.
# A sign-off run that ends in SIGNOFF PASS leaves a mark (build/signoff/NAME.pass)
# that stands while its databases, its arguments, runs/signoff.csv and the
# content of every tracked file but the records and documents stay as they
# were, so that a make stopped part way does not run it again; any other
# verdict leaves none.
SIGNOFF_ARGS ?= --release
SIGNOFF_JOBS ?= 4
SIGNOFF := signoff
SIGNOFF_CONFIGS := rop_slice rop_top rop_slice_a1 rop_top_a1 rop_top_a1_change2
SIGNOFF_CHECKS := check-final check-spares check-ir-top flat-timing flat-timing-a1 fourstate scan-flush
SIGNOFF_DONE := $(BUILD)/signoff
# cores of each run: the slices' beside the top's stages, two top runs at once
SIGNOFF_CORES_rop_slice := 4
SIGNOFF_CORES_rop_slice_a1 := 4
SIGNOFF_CORES_rop_top := 7
SIGNOFF_CORES_rop_top_a1 := 7
SIGNOFF_CORES_rop_top_a1_change2 := 7
SIGNOFF_SLOT_rop_top := --slot large:2
SIGNOFF_SLOT_rop_top_a1 := --slot large:2
SIGNOFF_SLOT_rop_top_a1_change2 := --slot large:2

$(SIGNOFF_DONE)/stamps/%.hash: FORCE
	@$(STAMP) $@ $(shell git ls-files -- . ':!runs' ':!doc' ':!README.md') runs/signoff.csv -- "ARGS=$(SIGNOFF_ARGS)"
# The A1 runs read the patched copies: their marks hang on the copies'
# content, documents left out, since a copy is laid again on any change.
$(SLICE_A1)/stamps/copy.hash: $(SLICE_A1)/rtl/.patched FORCE
	@$(STAMP) $@ $$(find $(SLICE_A1)/rtl $(SLICE_A1)/model $(SLICE_A1)/tests -type f | sort)
$(TOP_A1)/stamps/copy.hash: $(TOP_A1)/tree/.patched FORCE
	@$(STAMP) $@ $$(find $(TOP_A1)/tree -type f ! -path '*/tree/doc/*' ! -name README.md ! -name .patched | sort)
$(TOP_A1_CHANGE2)/stamps/copy.hash: $(TOP_A1_CHANGE2)/tree/.patched FORCE
	@$(STAMP) $@ $$(find $(TOP_A1_CHANGE2)/tree -type f ! -path '*/tree/doc/*' ! -name README.md ! -name .patched | sort)
$(SIGNOFF_DONE)/rop_slice.pass: $(SLICE)/final.odb $(SLICE)/abstract/rop_slice.lef
$(SIGNOFF_DONE)/rop_top.pass: $(TOP)/final.odb $(SIGNOFF_DONE)/rop_slice.pass
$(SIGNOFF_DONE)/rop_slice_a1.pass: $(SLICE_A1)/final.odb $(SLICE_A1)/stamps/copy.hash
$(SIGNOFF_DONE)/rop_top_a1.pass: $(TOP_A1)/final.odb $(TOP_A1)/stamps/copy.hash $(SLICE_A1)/abstract/rop_slice.lef \
  $(SIGNOFF_DONE)/rop_slice_a1.pass
$(SIGNOFF_DONE)/rop_top_a1_change2.pass: $(TOP_A1_CHANGE2)/final.odb $(TOP_A1_CHANGE2)/stamps/copy.hash \
  $(SLICE_A1)/abstract/rop_slice.lef $(SIGNOFF_DONE)/rop_slice_a1.pass
$(SIGNOFF_DONE)/%.pass: $(SIGNOFF_DONE)/stamps/%.hash
	@rm -f $@
	@echo "== signoff run $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES_$*) signoff/$*.toml"
	@$(TIMED) signoff/$* $(SIGNOFF_SLOT_$*) -- $(SIGNOFF) run $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES_$*) signoff/$*.toml \
	  > $(SIGNOFF_DONE)/$*.out 2>&1; status=$$?; \
	  echo "signoff/$*.toml: $$(tail -1 $(SIGNOFF_DONE)/$*.out)"; \
	  if [ $$status -eq 0 ] && tail -1 $(SIGNOFF_DONE)/$*.out | grep -q "^SIGNOFF PASS"; then touch $@; \
	  else echo "signoff run signoff/$*.toml" >> $(SIGNOFF_DONE)/failed; exit 1; fi

# the project's checks, each once what it reads is built
$(SIGNOFF_DONE)/check-final.done $(SIGNOFF_DONE)/check-spares.done $(SIGNOFF_DONE)/scan-flush.done: \
  $(SLICE)/final.odb $(TOP)/final.odb
$(SIGNOFF_DONE)/check-ir-top.done $(SIGNOFF_DONE)/flat-timing.done: $(SIGNOFF_DONE)/rop_slice.pass \
  $(SIGNOFF_DONE)/rop_top.pass
$(SIGNOFF_DONE)/flat-timing-a1.done: $(SIGNOFF_DONE)/rop_slice_a1.pass $(SIGNOFF_DONE)/rop_top_a1.pass \
  $(SIGNOFF_DONE)/rop_top_a1_change2.pass
$(SIGNOFF_DONE)/%.done: FORCE
	@rm -f $@
	@mkdir -p $(SIGNOFF_DONE)/checks
	@echo "== make $*"
	@$(TIMED) check/$* -- $(MAKE) --no-print-directory $* > $(SIGNOFF_DONE)/checks/$*.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL) " $(SIGNOFF_DONE)/checks/$*.log; \
	  if [ $$status -eq 0 ]; then touch $@; \
	  else tail -5 $(SIGNOFF_DONE)/checks/$*.log; echo "make $*" >> $(SIGNOFF_DONE)/failed; exit 1; fi

# records and hand-off of the release: each level's worst paths by clock
# group and endpoint kind, the top's floorplan picture, each revision's
# hand-off views, and A1's layers against A0's
SIGNOFF_REPORTS := $(foreach config,$(SIGNOFF_CONFIGS),endpoint-paths-$(config)) floorplan-image \
  handoff-rop_slice-A0 handoff-rop_slice-A1 handoff-rop_top-A0 handoff-rop_top-A1 handoff-rop_top-A1_change2 \
  layer-compare-rop_slice layer-compare-rop_top_a1 layer-compare-rop_top_a1_change2
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(SIGNOFF_DONE)/endpoint-paths-$(config).done: $(SIGNOFF_DONE)/$(config).pass))
$(SIGNOFF_DONE)/floorplan-image.done: $(TOP)/final.odb
$(SIGNOFF_DONE)/handoff-rop_slice-A0.done: $(SIGNOFF_DONE)/rop_slice.pass
$(SIGNOFF_DONE)/handoff-rop_slice-A1.done: $(SIGNOFF_DONE)/rop_slice_a1.pass
$(SIGNOFF_DONE)/handoff-rop_top-A0.done: $(SIGNOFF_DONE)/rop_top.pass
$(SIGNOFF_DONE)/handoff-rop_top-A1.done: $(SIGNOFF_DONE)/rop_top_a1.pass
$(SIGNOFF_DONE)/handoff-rop_top-A1_change2.done: $(SIGNOFF_DONE)/rop_top_a1_change2.pass
$(SIGNOFF_DONE)/layer-compare-rop_slice.done: $(SLICE)/final.odb $(SLICE_A1)/final.odb
$(SIGNOFF_DONE)/layer-compare-rop_top_a1.done: $(TOP)/final.odb $(TOP_A1)/final.odb
$(SIGNOFF_DONE)/layer-compare-rop_top_a1_change2.done: $(TOP)/final.odb $(TOP_A1_CHANGE2)/final.odb

.PHONY: floorplan-image handoff-rop_slice-A0 handoff-rop_slice-A1 handoff-rop_top-A0 handoff-rop_top-A1 \
  handoff-rop_top-A1_change2 layer-compare-rop_slice layer-compare-rop_top_a1 layer-compare-rop_top_a1_change2
endpoint-paths-%:
	@$(PYTHON_EXE) scripts/report/endpoint_paths.py $* --output $(BUILD)/endpoint_paths/$*.rst
floorplan-image:
	@$(PYTHON_EXE) scripts/report/floorplan_image.py $(TOP)/final.odb $(TOP)/floorplan.png
handoff-rop_slice-A0:
	@$(MAKE) --no-print-directory handoff LEVEL=rop_slice REVISION=A0
handoff-rop_slice-A1:
	@$(MAKE) --no-print-directory handoff LEVEL=rop_slice REVISION=A1 HANDOFF_FROM=$(SLICE_A1) \
	  HANDOFF_SIGNOFF=$(SIGNOFF_DONE)/rop_slice_a1
handoff-rop_top-A0:
	@$(MAKE) --no-print-directory handoff LEVEL=rop_top REVISION=A0
handoff-rop_top-A1:
	@$(MAKE) --no-print-directory handoff LEVEL=rop_top REVISION=A1 HANDOFF_FROM=$(TOP_A1) \
	  HANDOFF_SIGNOFF=$(SIGNOFF_DONE)/rop_top_a1 HANDOFF_SLICE_VIEWS=$(SLICE_A1)/abstract
# Change 2 is handed off on its patched constraints, which its ECO and
# sign-off read, and not on A0's in constraints/.
handoff-rop_top-A1_change2: $(TOP_A1_CHANGE2)/tree/.patched
	@$(MAKE) --no-print-directory handoff LEVEL=rop_top REVISION=A1_change2 HANDOFF_FROM=$(TOP_A1_CHANGE2) \
	  HANDOFF_SIGNOFF=$(SIGNOFF_DONE)/rop_top_a1_change2 HANDOFF_SLICE_VIEWS=$(SLICE_A1)/abstract \
	  HANDOFF_CONSTRAINTS=$(TOP_A1_CHANGE2)/tree/constraints
layer-compare-rop_slice:
	@$(MAKE) --no-print-directory layer-compare LEVEL=rop_slice
layer-compare-rop_top_a1:
	@$(MAKE) --no-print-directory layer-compare LEVEL=rop_top A1=$(TOP_A1)/final.gds COMPARE_NAME=rop_top_a1
layer-compare-rop_top_a1_change2:
	@$(MAKE) --no-print-directory layer-compare LEVEL=rop_top A1=$(TOP_A1_CHANGE2)/final.gds \
	  COMPARE_NAME=rop_top_a1_change2

.PHONY: signoff-steps signoff-runs record
signoff-steps: $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DONE)/$(config).pass) \
  $(foreach step,$(SIGNOFF_CHECKS) $(SIGNOFF_REPORTS),$(SIGNOFF_DONE)/$(step).done)
signoff-runs: $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DONE)/$(config).pass)

# The machine's used memory is logged every 30 s beside the steps' own peaks.
signoff:
	@mkdir -p $(SIGNOFF_DONE)
	@rm -f $(SIGNOFF_DONE)/failed
	@echo "== make signoff $$(date -u +%FT%TZ), commit $$(git rev-parse --short HEAD), THREADS=$(THREADS)"
	@( while sleep 30; do echo "$$(date -u +%FT%TZ) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) \
	  >> $(BUILD)/memory.log & sampler=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps; status=$$?; \
	kill $$sampler; \
	echo "== make signoff ended $$(date -u +%FT%TZ), status $$status"; \
	if [ -s $(SIGNOFF_DONE)/failed ]; then echo "failed: $$(paste -sd ';' $(SIGNOFF_DONE)/failed)"; fi; \
	exit $$status

# runs/signoff.csv from one run of each configuration, after a change that
# moves the figures; the commit that lands the file names the change
record:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-runs SIGNOFF_ARGS=--record

# The placed database is build/rop_slice/3_1_global.odb, which CI also hands
# to signoff run --early.
ci-slice: $(SLICE)/2_floorplan.odb
	$(call run,rop_slice,flow/stages/place.tcl,ci_global)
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
include scripts/checks.mk
include eco/eco.mk

# ---------------------------------------------------------------------------
# hand-off views of one level's final database
#   make handoff LEVEL=rop_slice [REVISION=A0] [HANDOFF_FROM=build/rop_slice]
#     [HANDOFF_SIGNOFF=build/signoff/rop_slice] [HANDOFF_CONSTRAINTS=constraints]
# HANDOFF_FROM is the level's build folder, which is only read, and
# HANDOFF_SIGNOFF the sign-off command's output for it, whose parasitics are
# handed off. A1 names its own folders, e.g. HANDOFF_FROM=build/rop_slice_a1.
# HANDOFF_CONSTRAINTS holds the SDC files that the revision was signed off
# with: A1 with Change 2 gives its patched copy.
# Liberty views take the functional constraints, one corner a session, on
# the handed-off SPEF or, with HANDOFF_PARASITICS=extract, on an extraction
# as for the slice's abstract. SDC files are written one mode a session.

REVISION ?= A0
HANDOFF_FROM ?= $(BUILD)/$(LEVEL)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_OUT ?= $(BUILD)/handoff/$(REVISION)/$(LEVEL)
HANDOFF_THREADS ?= 2
HANDOFF_PARASITICS ?= spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
# an A1 top's views are timed on the A1 slice's, e.g. HANDOFF_SLICE_VIEWS=build/rop_slice_a1/abstract
HANDOFF_SLICE_VIEWS ?=
HANDOFF_ENV := HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) $(if $(HANDOFF_SLICE_VIEWS),SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS))

.PHONY: handoff
handoff: $(KIT_LIB_DIR)/.unpacked
	@test -n "$(LEVEL)" || { echo "FAIL handoff: give LEVEL=rop_slice or LEVEL=rop_top"; exit 1; }
	@case "$(HANDOFF_PARASITICS)" in spef|extract) ;; \
	  *) echo "FAIL handoff: HANDOFF_PARASITICS is spef or extract"; exit 1 ;; esac
	@for file in $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(LEVEL).$(mode).sdc); do \
	  test -s $$file || { echo "FAIL handoff: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_OUT)/logs
	@rm -f $(HANDOFF_OUT)/$(LEVEL).* $(HANDOFF_OUT)/$(LEVEL)_* $(HANDOFF_OUT)/SHA256SUMS $(HANDOFF_OUT)/SOURCES
	@echo "== handoff $(LEVEL) $(REVISION) from $(HANDOFF_FROM)"
	@cp $(HANDOFF_FROM)/final.gds $(HANDOFF_OUT)/$(LEVEL).gds
	@cp $(HANDOFF_FROM)/final.v $(HANDOFF_OUT)/$(LEVEL).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(LEVEL)_$$corner.spef; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "== handoff $(LEVEL) Liberty $$corner"; \
	  LEVEL=$(LEVEL) BUILD_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_OUT) CORNER=$$corner THREADS=$(HANDOFF_THREADS) \
	    PARASITICS=$(HANDOFF_PARASITICS) $(HANDOFF_ENV) \
	    $(HANDOFF_OPENROAD) scripts/handoff/liberty.tcl > $(HANDOFF_OUT)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/logs/liberty_$$corner.log; echo "FAIL handoff: Liberty $$corner"; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  echo "== handoff $(LEVEL) SDC $$mode"; \
	  LEVEL=$(LEVEL) BUILD_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_OUT) MODE=$$mode THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl > $(HANDOFF_OUT)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/logs/sdc_$$mode.log; echo "FAIL handoff: SDC $$mode"; exit 1; }; \
	done
	@commit=$$(git rev-parse --short HEAD) && cd $(HANDOFF_OUT) && missing=0 && \
	for file in $(LEVEL).gds $(LEVEL).lef $(LEVEL).v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(LEVEL).$(mode).sdc); do \
	  test -s $$file || { echo "FAIL handoff: $$file not written"; missing=1; }; \
	done && \
	test $$missing = 0 && \
	sha256sum $(LEVEL).* $(LEVEL)_* > SHA256SUMS && \
	{ echo "level $(LEVEL)"; echo "revision $(REVISION)"; echo "database $(abspath $(HANDOFF_FROM))/final.odb"; \
	  echo "parasitics $(abspath $(HANDOFF_SIGNOFF))/parasitics"; echo "constraints $(abspath $(HANDOFF_CONSTRAINTS))"; \
	  echo "Liberty on $(HANDOFF_PARASITICS)"; \
	  echo "slice views $(if $(HANDOFF_SLICE_VIEWS),$(HANDOFF_SLICE_VIEWS),from the level's setup)"; echo "commit $$commit"; } > SOURCES && \
	ls -l $(LEVEL).* $(LEVEL)_* | awk '{printf "  %-28s %12d bytes\n", $$9, $$5}' && \
	echo "ok handoff $(LEVEL) $(REVISION): $(HANDOFF_OUT)"
