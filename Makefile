# Gwadar-D2DX build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_WORK := $(BUILD)/orfs
RESULTS := $(FLOW_WORK)/results/asap7/d2dx_port/base
SIGNOFF_CONFIG := signoff/d2dx_port.toml

# ORFS, with the project's settings and pinned threads: 8 through the
# tree, 12 for routing and finishing (leaving cores for sign-off runs beside them)
ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FAKERAM_LIB_DIR=$(BUILD)/fakeram DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ORFS = $(MAKE) $(ORFS_ARGS) NUM_CORES=8
ORFS_LATE = $(MAKE) $(ORFS_ARGS) NUM_CORES=12

.PHONY: all model fakeram-libs synth floorplan global-place place cts route final check-floorplan \
	signoff-function signoff-early signoff pytest ci clean check-slvt check-fourstate scan-sim scan-sim-case reports check-reports \
	gray-bus-slow gray-bus-fast clock-tree-slow clock-tree-fast report-utilization floorplan-picture

all: final

# hand-off views: make handoff after make final
include flow/handoff.mk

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
	$(ORFS_LATE) route

# The final ECO chooses threshold swaps, makes them on 6_final's database,
# and writes its DEF and netlist again. The second finish streams the GDS
# again from that DEF.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/d2dx_port/base
ECO_FINAL_LOG := $(FLOW_LOGS)/6_eco_final.log
final: route
	$(ORFS_LATE) finish
	$(MAKE) $(ECO_FINAL_LOG)
	$(ORFS_LATE) finish

$(ECO_FINAL_LOG): $(FLOW_LOGS)/6_report.log flow/eco_final.tcl flow/eco_final_apply.py flow/eco_final_views.tcl
	$(ORFS_LATE) RUN_SCRIPT=$(ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final_choose run
	$(ORFS_LATE) RUN_SCRIPT=$(ROOT)/flow/eco_final_apply.py RUN_LOG_NAME_STEM=6_eco_final_apply run
	$(ORFS_LATE) RUN_SCRIPT=$(ROOT)/flow/eco_final_views.tcl RUN_LOG_NAME_STEM=6_eco_final_views run
	cat $(FLOW_LOGS)/6_eco_final_choose.log $(FLOW_LOGS)/6_eco_final_apply.log $(FLOW_LOGS)/6_eco_final_views.log > $@

# the floorplan check, and its two bad inputs, each of which must fail
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py --config tests/cases/floorplan_bad_routing_layer.mk --expect-fail routing_layer $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py --expect-fail macros tests/cases/floorplan_bad_rotated_macro.def

signoff-function: fakeram-libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: fakeram-libs
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

pytest:
	python3 -m pytest -q tests

# SLVT share on the final layout, and its two bad inputs, each of which must fail
check-slvt:
	openroad -python -exit scripts/slvt_share.py $(RESULTS)/6_final.odb
	openroad -python -exit scripts/slvt_share.py --expect-fail share tests/cases/slvt_over_limit.def
	openroad -python -exit scripts/slvt_share.py --expect-fail flavour tests/cases/slvt_unknown_flavour.def

# four-state run after reset on the final netlist, and one without the cfg reset, which must fail;
# then a four-state scan flush from power-up, and one a cycle short of the longest chain, which must fail
check-fourstate:
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --work $(BUILD)/fourstate
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --work $(BUILD)/fourstate_bad --expect-fail +omit_reset=cfg
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt --work $(BUILD)/fourstate_scan
	scripts/fourstate_sim.sh --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt --work $(BUILD)/fourstate_scan_short \
		--flush-short --expect-fail

# flush every chain of the final netlist, then a chain file one flop short that must fail
# The short file drops the last chain's last flop, ahead of its tail latch,
# and moves the latch up one position.
SCAN_SIM := $(BUILD)/scan_sim
scan-sim:
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SCAN_SIM)/final
	awk 'NR == FNR { if ($$4 ~ /^SDF/) { drop = FNR; chain = $$1 } next } \
		FNR == drop { next } FNR > drop && $$1 == chain { $$2 = $$2 - 1 } { print }' \
		$(RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt > $(SCAN_SIM)/short_chain.txt
	python3 scripts/scan_shift_sim.py --expect-fail --reuse-build $(SCAN_SIM)/final $(RESULTS)/6_final.v $(SCAN_SIM)/short_chain.txt $(SCAN_SIM)/short_chain

# the shift simulation's own good and bad case, about 20 s
scan-sim-case:
	python3 scripts/scan_shift_sim.py tests/cases/scan_shift_netlist.v tests/cases/scan_shift_chains.txt $(SCAN_SIM)/case
	python3 scripts/scan_shift_sim.py --expect-fail --failing-chains 4 --reuse-build $(SCAN_SIM)/case tests/cases/scan_shift_netlist.v tests/cases/scan_shift_bad_length.txt $(SCAN_SIM)/case_bad

# Gray bus and clock tree reports on the final database at both corners, with sign-off's parasitics
REPORTS := $(BUILD)/reports
SIGNOFF_PARASITICS := $(BUILD)/signoff/d2dx_port/parasitics
SPEF_slow := $(SIGNOFF_PARASITICS)/SS.spef
SPEF_fast := $(SIGNOFF_PARASITICS)/FF.spef
REPORT_SESSION = openroad -no_init -exit -threads 4
GRAY_BUS_REPORTS := gray-bus-slow gray-bus-fast
CLOCK_TREE_REPORTS := clock-tree-slow clock-tree-fast

reports: $(GRAY_BUS_REPORTS) $(CLOCK_TREE_REPORTS)

$(GRAY_BUS_REPORTS): gray-bus-%: fakeram-libs
	ODB=$(RESULTS)/6_final.odb SPEF=$(SPEF_$*) CORNER=$* SDC=constraints/func.sdc FAKERAM_LIB_DIR=$(BUILD)/fakeram \
		REPORT=$(REPORTS)/gray_bus_$*.txt $(REPORT_SESSION) scripts/gray_bus_report.tcl

$(CLOCK_TREE_REPORTS): clock-tree-%: fakeram-libs
	ODB=$(RESULTS)/6_final.odb SPEF=$(SPEF_$*) CORNER=$* SDC=constraints/func.sdc FAKERAM_LIB_DIR=$(BUILD)/fakeram \
		REPORT=$(REPORTS)/clock_tree_$*.txt $(REPORT_SESSION) scripts/clock_tree_report.tcl

# the two report scripts on their cases, each failing on exactly the reasons given
# The OCV window case matches at one derate and fails on its early and late
# readings, and the shared trunk case passes only with the common clock path credited.
check-reports:
	EXPECT_FAIL="spread count" ODB=tests/cases/gray_bus_far_bit.def SDC=tests/cases/gray_bus_far_bit.sdc CORNER=slow \
		REPORT=$(REPORTS)/cases/gray_bus_far_bit.txt $(REPORT_SESSION) scripts/gray_bus_report.tcl
	EXPECT_FAIL="spread count" ODB=tests/cases/gray_bus_ocv_window.def SDC=tests/cases/gray_bus_ocv.sdc CORNER=slow \
		REPORT=$(REPORTS)/cases/gray_bus_ocv_window.txt $(REPORT_SESSION) scripts/gray_bus_report.tcl
	EXPECT_FAIL="count" ODB=tests/cases/gray_bus_shared_trunk.def SDC=tests/cases/gray_bus_ocv.sdc CORNER=slow \
		REPORT=$(REPORTS)/cases/gray_bus_shared_trunk.txt $(REPORT_SESSION) scripts/gray_bus_report.tcl
	EXPECT_FAIL="skew missing" ODB=tests/cases/clock_tree_far_sink.def SPEF=tests/cases/clock_tree_far_sink.spef \
		SDC=tests/cases/clock_tree_far_sink.sdc CORNER=slow REPORT=$(REPORTS)/cases/clock_tree_far_sink.txt \
		$(REPORT_SESSION) scripts/clock_tree_report.tcl

# utilization over the L-shaped core at placement and on the final layout, and a design without rows, which must fail
report-utilization:
	openroad -python -exit scripts/utilization.py $(RESULTS)/3_place.odb
	openroad -python -exit scripts/utilization.py $(RESULTS)/6_final.odb
	openroad -python -exit scripts/utilization.py --expect-fail core tests/cases/utilization_no_rows.def

# floorplan pictures of the tree stage, with the lane regions from the floorplan's database
PICTURE_DUMP := $(BUILD)/pictures/layout.dump
floorplan-picture:
	python3 -m pip install --quiet matplotlib
	mkdir -p $(dir $(PICTURE_DUMP))
	ODB=$(RESULTS)/4_cts.odb REGIONS_ODB=$(RESULTS)/2_floorplan.odb OUT=$(PICTURE_DUMP) \
		openroad -no_init -exit -threads 2 scripts/layout_dump.tcl
	python3 scripts/floorplan_picture.py $(PICTURE_DUMP) runs/floorplan.png
	python3 scripts/floorplan_picture.py --width 600 $(PICTURE_DUMP) runs/floorplan_small.png

# the script memory port's proof that no two accesses come on consecutive
# cycles, and a copy whose fetch does not wait for the idle port, which must fail
PROOFS := $(BUILD)/proofs
prove-script-port:
	mkdir -p $(PROOFS)
	sby -f -d $(PROOFS)/script_port tests/cases/script_port/proof.sby
	grep -q '^PASS' $(PROOFS)/script_port/status
	sed 's/!window_active \&\& port_idle \&\& (!next_valid/!window_active \&\& (!next_valid/' rtl/d2dx_script.sv > $(PROOFS)/d2dx_script_no_idle.sv
	! cmp -s rtl/d2dx_script.sv $(PROOFS)/d2dx_script_no_idle.sv
	sed 's|^d2dx_script.sv .*|d2dx_script.sv $(PROOFS)/d2dx_script_no_idle.sv|' tests/cases/script_port/proof.sby > $(PROOFS)/script_port_no_idle.sby
	-sby -f -d $(PROOFS)/script_port_no_idle $(PROOFS)/script_port_no_idle.sby
	grep -q '^FAIL' $(PROOFS)/script_port_no_idle/status

# the project's own checks on the final layout
OWN_CHECKS = check-slvt check-fourstate scan-sim reports check-reports report-utilization prove-script-port

# every sign-off check, its figures recorded in runs/signoff.csv, and then
# the project's own, failing at the end where any failed
# The rtl check's register search stops after 30 minutes of wall-clock
# time, and beside seven other checks it ran out (run-13), so sign-off
# runs five at a time.
SIGNOFF_JOBS ?= 5
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

ci: pytest signoff-function global-place check-floorplan signoff-early

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/signoff $(BUILD)/fakeram
