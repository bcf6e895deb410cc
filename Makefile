# Calpe-MPT build

SHELL := /bin/bash
TOP := calpe_mpt
CONFIG := signoff/$(TOP).toml

.PHONY: test model cases function flow-check checks signoff eco views libs synth floorplan place cts route final

BUILD := build/$(TOP)
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
TAPS ?= 2
export BUILD_DIR := $(BUILD)
export THREADS
export TAPS
export TMPDIR := /tmp
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES
export RTL_INC :=

# TEST (what CI runs)
# The function checks, then the flow through placement held to its
# constraints and floorplan targets.
test: model function flow-check

# MODEL
model:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test

flow-check: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb
	checks/floorplan.tcl --stitched $(BUILD)/3_place.odb $(BUILD)/checks/floorplan.txt
	checks/spares.tcl $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt $(BUILD)/checks/spares_placed.txt

# KIT VIEWS
# Liberty is unpacked into the build folder, since Yosys and ABC read it
# many times over. The kit's second, later RVT SIMPLE view at FF has other
# arcs than its slow view, so the corners use the matching 211120 set.
$(BUILD)/lib/.done:
	mkdir -p $(BUILD)/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{L,R,SL}VT_{SS,FF,TT}_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$name in *_250407.lib) continue ;; esac; \
	  case $$file in *.gz) gunzip -c $$file > $(BUILD)/lib/$$name ;; *) cp $$file $(BUILD)/lib/$$name ;; esac; \
	done
	cp $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(BUILD)/lib/
	touch $@

libs: $(BUILD)/lib/.done

# STAGE INPUTS
# A stage depends on a stamp of its own scripts' content, which flow/stamp.sh
# rewrites only when that content changes.
STAMPS := $(BUILD)/stamps
inputs_synth := flow/setup.tcl flow/synth.tcl design.json $(RTL_FILES)
inputs_floorplan := flow/setup.tcl flow/floorplan.tcl
inputs_pdn := flow/setup.tcl flow/pdn.tcl
inputs_place := flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/scan_order.tcl constraints/func.sdc
inputs_cts := flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl constraints/func.sdc
inputs_route := flow/setup.tcl flow/route.tcl constraints/func.sdc
inputs_eco := flow/setup.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc
inputs_final := flow/setup.tcl flow/final.tcl constraints/func.sdc
inputs_extract := flow/setup.tcl flow/extract.tcl
inputs_gds := flow/gds.sh
inputs_views := flow/setup.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: FORCE
FORCE:

$(STAMPS)/%: FORCE
	@flow/stamp.sh $@ $(inputs_$*)

# Every tool run starts with address-space randomization off, and Python
# with a fixed hash seed, because a tool that orders objects by address or
# hash would otherwise place or route a rebuild differently.
export PYTHONHASHSEED := 0
FIXED_ADDRESSES := setarch $(shell uname -m) -R
OPENROAD = $(FIXED_ADDRESSES) openroad -exit -no_init -threads $(THREADS)

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/lib/.done $(STAMPS)/synth
	mkdir -p $(BUILD)/logs
	$(FIXED_ADDRESSES) yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1

synth: $(BUILD)/1_synth.v

# FLOORPLAN AND GRID
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/2_pdn.log 2>&1

floorplan: $(BUILD)/2_pdn.odb

# PLACEMENT
$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1

cts: $(BUILD)/4_cts.odb

# ROUTING
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(STAMPS)/route
	$(OPENROAD) flow/route.tcl > $(BUILD)/logs/5_route.log 2>&1

route: $(BUILD)/5_route.odb

# ECO
# Repair on the extracted routed design, then the touched nets rerouted.
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract
	EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_extract.log 2>&1

$(BUILD)/5_eco.odb: $(BUILD)/5_route.spef $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_eco.log 2>&1

eco: $(BUILD)/5_eco.odb

# FINAL VIEWS
$(BUILD)/final.odb: $(BUILD)/5_eco.odb $(STAMPS)/final
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds
	flow/gds.sh $(BUILD) > $(BUILD)/logs/6_gds.log 2>&1

final: $(BUILD)/final.gds

# OWN CHECKS
# What sign-off does not measure, on the final database and netlist. Each
# script writes its figures into build/calpe_mpt/checks/ and fails on a miss.
CHECKS := $(BUILD)/checks
checks: $(BUILD)/final.gds $(BUILD)/views/calpe_mpt_fast.lib
	mkdir -p $(CHECKS)
	status=0; \
	checks/lef_abstract.tcl $(BUILD)/views/calpe_mpt.lef $(BUILD)/final.odb $(CHECKS)/lef_abstract.txt || status=1; \
	checks/lef_frozen.py $(BUILD)/views/calpe_mpt.lef $(CHECKS)/lef_frozen.txt || status=1; \
	checks/floorplan.tcl --stitched $(BUILD)/final.odb $(CHECKS)/floorplan.txt || status=1; \
	checks/spares.tcl $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(CHECKS)/spares.txt || status=1; \
	SCAN_DB=$(BUILD)/final.odb checks/scan_shift.sh || status=1; \
	checks/reset_x.sh $(CHECKS)/reset_x.txt . || status=1; \
	checks/vt_mix.tcl $(BUILD)/final.odb $(CHECKS)/vt_mix.txt || status=1; \
	checks/clock_skew.tcl $(BUILD)/final.odb $(CHECKS)/clock_skew.txt || status=1; \
	checks/hold_buffers.tcl $(BUILD)/final.odb $(CHECKS)/hold_buffers.txt || status=1; \
	exit $$status

# SIGN-OFF
# The whole flow from a clean checkout, then every check of the sign-off
# command and the project's own scripts.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures, and --release applies the release bars.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds $(BUILD)/views/calpe_mpt_fast.lib
	status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS and FF, netlists with and without
# supplies, SPEF and both SDC files in build/calpe_mpt/views, from the final
# database. Each corner's timing model is written in a session of its own.
# A session that fails removes its model, so that make runs it again.
VIEWS := $(BUILD)/views
$(VIEWS)/calpe_mpt_slow.lib: $(BUILD)/final.gds $(STAMPS)/views
	mkdir -p $(BUILD)/logs
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_slow.log 2>&1 || { rm -f $@; exit 1; }

$(VIEWS)/calpe_mpt_fast.lib: $(VIEWS)/calpe_mpt_slow.lib
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_fast.log 2>&1 || { rm -f $@; exit 1; }

views: $(VIEWS)/calpe_mpt_fast.lib

.PHONY: views-check
views-check: $(VIEWS)/calpe_mpt_slow.lib
	checks/lef_abstract.tcl $(VIEWS)/calpe_mpt.lef $(BUILD)/final.odb $(BUILD)/checks/lef_abstract.txt
