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
test: model function flow-check eco1-test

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
inputs_place := flow/setup.tcl flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/scan_order.tcl constraints/func.sdc
inputs_cts := flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl constraints/func.sdc
inputs_route := flow/setup.tcl flow/route.tcl constraints/func.sdc
inputs_eco := flow/setup.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc
inputs_final := flow/setup.tcl flow/final.tcl constraints/func.sdc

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
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb flow/extract.tcl
	EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_extract.log 2>&1

$(BUILD)/5_eco.odb: $(BUILD)/5_route.spef $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_eco.log 2>&1

eco: $(BUILD)/5_eco.odb

# FINAL VIEWS
$(BUILD)/final.odb: $(BUILD)/5_eco.odb $(STAMPS)/final
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.sh
	flow/gds.sh $(BUILD) > $(BUILD)/logs/6_gds.log 2>&1

final: $(BUILD)/final.gds

# OWN CHECKS
# What sign-off does not measure, on the final database and netlist. Each
# script writes its figures into build/calpe_mpt/checks/ and fails on a miss.
# own_checks BUILD_FOLDER SOURCE_ROOT CHAIN_FILE
define own_checks
	mkdir -p $(1)/checks
	status=0; \
	checks/lef_abstract.tcl $(1)/views/calpe_mpt.lef $(1)/final.odb $(1)/checks/lef_abstract.txt || status=1; \
	checks/floorplan.tcl --stitched $(1)/final.odb $(1)/checks/floorplan.txt || status=1; \
	BUILD_DIR=$(1) SCAN_DB=$(1)/final.odb SCAN_CHAINS=$(3) checks/scan_shift.sh || status=1; \
	checks/reset_x.sh $(1)/checks/reset_x.txt $(2) || status=1; \
	checks/vt_mix.tcl $(1)/final.odb $(1)/checks/vt_mix.txt || status=1; \
	checks/clock_skew.tcl $(1)/final.odb $(1)/checks/clock_skew.txt || status=1; \
	checks/hold_buffers.tcl $(1)/final.odb $(1)/checks/hold_buffers.txt || status=1; \
	exit $$status
endef

checks: $(BUILD)/final.gds $(BUILD)/views/calpe_mpt_fast.lib
	$(call own_checks,$(BUILD),.,$(BUILD)/scan_chains.txt)

# ECO 1 OF RELEASE 1.1: THE PATCHED COPY
# The ECO's change to the RTL, the reference model, the bench and its cases
# stands as patches in eco/, applied in the order of their numbers to a copy
# of rtl/, model/, tb/ and tests/ in the build folder. The committed files
# stay as release 1.1 has them, so that the targets above still build it.
ECO := build/eco1
ECO_CONFIG := signoff/calpe_mpt_eco1.toml
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL_FILES) $(wildcard model/*.py tb/* tests/cases/*/* tests/cases/*.rst)
$(ECO_SRC)/.done: $(ECO_PATCHES) $(ECO_COPIED) design.json eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO_SRC)/.done

# ECO 1: WHAT CI RUNS
# The patched model's tests, the function checks on the patched copy, and
# the constraints on the patched synthesized netlist.
.PHONY: eco1-test
eco1-test: $(ECO_SRC)/.done $(ECO)/1_synth.v
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test_eco1
	signoff run $(ECO_CONFIG) --early $(ECO)/1_synth.v

# ECO 1: SYNTHESIS OF THE PATCHED RTL
# The netlist that the ECO's equivalence check proves the layout against.
ECO_STAMPS := $(ECO)/stamps
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
eco1_inputs_synth := flow/setup.tcl flow/synth.tcl $(ECO_RTL)
eco1_inputs_edit := flow/setup.tcl flow/eco.tcl eco/eco1_edit.tcl
eco1_inputs_eco := $(inputs_eco)
eco1_inputs_unlock := flow/setup.tcl eco/eco1_unlock.tcl
eco1_inputs_final := $(inputs_final)

$(ECO_STAMPS)/%: $(ECO_SRC)/.done FORCE
	@flow/stamp.sh $@ $(eco1_inputs_$*)

$(ECO)/lib: $(BUILD)/lib/.done
	mkdir -p $(ECO)/logs
	ln -sfn ../$(TOP)/lib $@

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth | $(ECO)/lib
	BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(FIXED_ADDRESSES) yosys -c flow/synth.tcl > $(ECO)/logs/1_synth.log 2>&1

# ECO 1: THE ROUTED DATABASE
# New cells in free sites of release 1.1's final database, their nets routed
# again, then the ECO stage's repair on extracted wires with every start
# cell locked and kept from repair, then the final stage's fill and views.
$(ECO)/5_route.odb: $(BUILD)/final.odb $(ECO_STAMPS)/edit | $(ECO)/lib
	BUILD_DIR=$(ECO) ECO_START=$(BUILD)/final.odb $(OPENROAD) eco/eco1_edit.tcl > $(ECO)/logs/5_edit.log 2>&1

$(ECO)/5_route.spef: $(ECO)/5_route.odb flow/extract.tcl
	BUILD_DIR=$(ECO) EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl > $(ECO)/logs/5_extract.log 2>&1

$(ECO)/5_eco.odb: $(ECO)/5_route.spef $(ECO_STAMPS)/eco
	BUILD_DIR=$(ECO) $(OPENROAD) flow/eco.tcl > $(ECO)/logs/5_eco.log 2>&1

$(ECO)/5_eco1.odb: $(ECO)/5_eco.odb $(ECO_STAMPS)/unlock
	BUILD_DIR=$(ECO) $(OPENROAD) eco/eco1_unlock.tcl > $(ECO)/logs/5_unlock.log 2>&1

$(ECO)/final.odb: $(ECO)/5_eco1.odb $(ECO_STAMPS)/final
	BUILD_DIR=$(ECO) FINAL_SOURCE=5_eco1 $(OPENROAD) flow/final.tcl > $(ECO)/logs/6_final.log 2>&1

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.sh
	flow/gds.sh $(ECO) > $(ECO)/logs/6_gds.log 2>&1

$(ECO)/views/calpe_mpt_slow.lib: $(ECO)/final.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	BUILD_DIR=$(ECO) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(ECO)/logs/7_views_slow.log 2>&1 || { rm -f $@; exit 1; }

$(ECO)/views/calpe_mpt_fast.lib: $(ECO)/views/calpe_mpt_slow.lib
	BUILD_DIR=$(ECO) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(ECO)/logs/7_views_fast.log 2>&1 || { rm -f $@; exit 1; }

# Pictures for the run record: the whole layout, and the change with its
# new cells and nets highlighted.
.PHONY: eco1-image
eco1-image: $(ECO)/final.odb
	flow/image.sh $(ECO)/final.odb $(ECO)/final.png
	IMAGE_DB=$(ECO)/final.odb IMAGE_PNG=$(ECO)/change_full.png IMAGE_AREA="122 100 184 134" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init eco/eco1_image.tcl > $(ECO)/logs/image.log 2>&1
	magick $(ECO)/change_full.png -resize 800x -colors 64 $(ECO)/change.png

.PHONY: eco1-synth eco1
eco1-synth: $(ECO)/1_synth.v
eco1: $(ECO)/1_synth.v $(ECO)/final.gds $(ECO)/views/calpe_mpt_fast.lib

# SIGN-OFF
# The whole flow from a clean checkout, then every check of the sign-off
# command and the project's own scripts.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures, and --release applies the release bars.
SIGNOFF_ARGS ?=
# Each level's sign-off and own checks leave their status in the build
# folder, so that make -j2 can sign off release 1.1 while the ECO is built,
# and a failure at one level does not stop the other. With --record the ECO
# level's run waits for release 1.1's, since both rewrite one file.
signoff: signoff-release signoff-eco1
	@for level in release eco1; do \
	  echo "$$level: sign-off and own checks exit $$(cat build/signoff/$$level.status)"; \
	done
	@grep -qx 0 build/signoff/release.status && grep -qx 0 build/signoff/eco1.status

.PHONY: signoff-release signoff-eco1 checks-eco1
signoff-release: $(BUILD)/final.gds $(BUILD)/views/calpe_mpt_fast.lib
	mkdir -p build/signoff
	rm -f build/signoff/release.status
	status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; echo $$status > build/signoff/release.status

signoff-eco1: eco1 $(if $(findstring --record,$(SIGNOFF_ARGS)),signoff-release)
	mkdir -p build/signoff
	rm -f build/signoff/eco1.status
	status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks-eco1 || status=1; echo $$status > build/signoff/eco1.status

checks-eco1: eco1
	$(call own_checks,$(ECO),$(ECO_SRC),$(BUILD)/scan_chains.txt)

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS and FF, netlists with and without
# supplies, SPEF and both SDC files in build/calpe_mpt/views, from the final
# database. Each corner's timing model is written in a session of its own.
# A session that fails removes its model, so that make runs it again.
VIEWS := $(BUILD)/views
$(VIEWS)/calpe_mpt_slow.lib: $(BUILD)/final.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(BUILD)/logs
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_slow.log 2>&1 || { rm -f $@; exit 1; }

$(VIEWS)/calpe_mpt_fast.lib: $(VIEWS)/calpe_mpt_slow.lib
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_fast.log 2>&1 || { rm -f $@; exit 1; }

views: $(VIEWS)/calpe_mpt_fast.lib

.PHONY: views-check
views-check: $(VIEWS)/calpe_mpt_slow.lib
	checks/lef_abstract.tcl $(VIEWS)/calpe_mpt.lef $(BUILD)/final.odb $(BUILD)/checks/lef_abstract.txt
