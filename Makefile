# Gwadar-D2DX build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_WORK := $(BUILD)/orfs
RESULTS := $(FLOW_WORK)/results/asap7/d2dx_port/base
SIGNOFF_CONFIG := signoff/d2dx_port.toml

# ORFS, with the project's settings and pinned threads
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FAKERAM_LIB_DIR=$(BUILD)/fakeram NUM_CORES=8 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: all model fakeram-libs synth floorplan global-place place cts route final check-floorplan \
	signoff-function signoff-early signoff pytest ci clean

all: final

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# fakeram views without power groups
fakeram-libs: $(BUILD)/fakeram/.done

$(BUILD)/fakeram/.done: scripts/make_fakeram_libs.py
	python3 scripts/make_fakeram_libs.py $(BUILD)/fakeram
	touch $@

synth: fakeram-libs
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# the floorplan check, and its two bad inputs, each of which must fail
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py --config tests/cases/floorplan_bad_routing_layer.mk --expect-fail routing_layer $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py --expect-fail macros tests/cases/floorplan_bad_rotated_macro.def

signoff-function: fakeram-libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

signoff-early: fakeram-libs
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

pytest:
	python3 -m pytest -q tests

signoff: final
	signoff run $(SIGNOFF_CONFIG)

ci: pytest signoff-function global-place check-floorplan signoff-early

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/signoff $(BUILD)/fakeram
