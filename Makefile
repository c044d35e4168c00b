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
	signoff-function signoff-early signoff pytest ci clean check-slvt check-fourstate scan-sim scan-sim-case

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

# SLVT share on the final layout, and its two bad inputs, each of which must fail
check-slvt:
	openroad -python -exit scripts/slvt_share.py $(RESULTS)/6_final.odb
	openroad -python -exit scripts/slvt_share.py --expect-fail share tests/cases/slvt_over_limit.def
	openroad -python -exit scripts/slvt_share.py --expect-fail flavour tests/cases/slvt_unknown_flavour.def

# four-state run after reset on the final netlist, and one without the cfg reset, which must fail
check-fourstate:
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --work $(BUILD)/fourstate
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --work $(BUILD)/fourstate_bad --expect-fail +omit_reset=cfg

# flush every chain of the final netlist, then a chain file one flop short that must fail
SCAN_SIM := $(BUILD)/scan_sim
scan-sim:
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SCAN_SIM)/final
	sed '$$d' $(RESULTS)/scan_chains.txt > $(SCAN_SIM)/short_chain.txt
	python3 scripts/scan_shift_sim.py --expect-fail --reuse-build $(SCAN_SIM)/final $(RESULTS)/6_final.v $(SCAN_SIM)/short_chain.txt $(SCAN_SIM)/short_chain

# the shift simulation's own good and bad case, about 20 s
scan-sim-case:
	python3 scripts/scan_shift_sim.py tests/cases/scan_shift_netlist.v tests/cases/scan_shift_chains.txt $(SCAN_SIM)/case
	python3 scripts/scan_shift_sim.py --expect-fail --failing-chains 4 --reuse-build $(SCAN_SIM)/case tests/cases/scan_shift_netlist.v tests/cases/scan_shift_bad_length.txt $(SCAN_SIM)/case_bad

# the project's own checks on the final layout
OWN_CHECKS = check-slvt check-fourstate scan-sim

# every sign-off check and then the project's own, failing at the end where any failed
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

ci: pytest signoff-function global-place check-floorplan signoff-early

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/signoff $(BUILD)/fakeram
