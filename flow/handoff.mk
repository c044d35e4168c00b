# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SOURCE ?= $(RESULTS)/6_final
HANDOFF_PARASITICS ?= $(BUILD)/signoff/d2dx_port/parasitics
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))
HANDOFF_MODELS := $(addprefix handoff-model-,$(HANDOFF_VIEWS))
HANDOFF_MODEL_CHECKS := $(addprefix handoff-model-check-,$(HANDOFF_VIEWS))
HANDOFF_SDC_WRITES := $(addprefix handoff-sdc-write-,$(HANDOFF_VIEWS))
HANDOFF_SDC_CHECKS := $(addprefix handoff-sdc-check-,$(HANDOFF_VIEWS))
HANDOFF_BLOCK_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/d2dx_port_$(mode)_block.sdc)
HANDOFF_MODEL_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/d2dx_port_$(mode)_model.sdc)
HANDOFF_SESSION = openroad -no_init -exit -threads 4
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_CASES := $(HANDOFF_WORK)/cases
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_LIBS := $(foreach flavour,L R SL,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))

# Give every session a high OOM score
# A large routing run may share the machine, and it must survive a shortage.
HANDOFF_NICE = echo 1000 > /proc/self/oom_score_adj;

.PHONY: handoff handoff-gds handoff-abstract handoff-netlist handoff-spef handoff-sdc handoff-models \
	$(HANDOFF_MODELS) $(HANDOFF_MODEL_CHECKS) $(HANDOFF_SDC_WRITES) $(HANDOFF_SDC_CHECKS) check-handoff

handoff: handoff-gds handoff-abstract handoff-netlist handoff-spef handoff-sdc handoff-models

# Copy the GDS and read it back
handoff-gds: handoff-abstract
	test -n "$(PYTHON_EXE)" || { echo "handoff: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE).gds $(HANDOFF)/d2dx_port.gds
	$(HANDOFF_NICE) $(PYTHON_EXE) scripts/handoff_gds_check.py --lef $(HANDOFF)/d2dx_port.lef $(HANDOFF)/d2dx_port.gds

# Write the abstract and read it back
handoff-abstract:
	$(HANDOFF_NICE) ODB=$(HANDOFF_SOURCE).odb LEF=$(HANDOFF)/d2dx_port.lef RAW_LEF=$(HANDOFF_WORK)/d2dx_port_bloated.lef \
		$(HANDOFF_SESSION) scripts/handoff_abstract.tcl
	$(HANDOFF_NICE) openroad -python -exit scripts/handoff_lef_check.py --tech-lef $(HANDOFF_TECH_LEF) \
		$(HANDOFF)/d2dx_port.lef $(HANDOFF_SOURCE).odb

# Copy the netlist and link it
handoff-netlist: handoff-abstract
	cp $(HANDOFF_SOURCE).v $(HANDOFF)/d2dx_port.v
	$(HANDOFF_NICE) NETLIST=$(HANDOFF)/d2dx_port.v LEF=$(HANDOFF)/d2dx_port.lef \
		openroad -no_init -exit scripts/handoff_netlist_check.tcl

# Copy sign-off's parasitics
handoff-spef:
	mkdir -p $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF)/d2dx_port_$$corner.spef || exit 1; done

handoff-sdc: $(HANDOFF_SDC_CHECKS)

handoff-models: $(HANDOFF_MODEL_CHECKS)

# Write each model in a session of its own
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output.
$(HANDOFF_MODELS): handoff-model-%: fakeram-libs $(HANDOFF_SEQ_LIBS) $(HANDOFF_MODEL_SDCS) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/d2dx_port_$(mode)_load.sdc)
	$(HANDOFF_NICE) ODB=$(HANDOFF_SOURCE).odb MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		SDC=$(HANDOFF_WORK)/d2dx_port_$(word 1,$(subst -, ,$*))_model.sdc \
		LOAD_SDC=$(HANDOFF_WORK)/d2dx_port_$(word 1,$(subst -, ,$*))_load.sdc \
		SPEF=$(HANDOFF_PARASITICS)/$(word 2,$(subst -, ,$*)).spef OUT=$(HANDOFF) WORK=$(HANDOFF_WORK) \
		FAKERAM_LIB_DIR=$(BUILD)/fakeram SEQ_LIB_DIR=$(HANDOFF_LIBERTY) $(HANDOFF_SESSION) flow/handoff_views.tcl

# Let the clock gates pass the clock with scan_en high
# The kit's ICG cells give the falling GCLK arc a condition on ENA and SE,
# and OpenSTA passes no clock edge through it when either is held at 1, so
# shift mode would lose every gated register. Sign-off drops the same
# condition in its own copy.
$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/handoff.mk
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test $$(diff $< $@ | grep -c '^<') -gt 0

# Read each model back and compare it with the block
$(HANDOFF_MODEL_CHECKS): handoff-model-check-%: handoff-model-%
	$(HANDOFF_NICE) MODEL_MAX=$(HANDOFF)/d2dx_port_$(subst -,_,$*)_max.lib MODEL_MIN=$(HANDOFF)/d2dx_port_$(subst -,_,$*)_min.lib \
		WRAPPER=$(HANDOFF_WORK)/$(subst -,_,$*)_wrapper.v \
		SDC=$(HANDOFF_WORK)/$(subst -,_,$*)_wrapper.sdc BLOCK_TABLE=$(HANDOFF_WORK)/$(subst -,_,$*)_block.tsv \
		REPORT=$(HANDOFF)/d2dx_port_$(subst -,_,$*)_model_check.txt sta -no_init -no_splash -exit scripts/handoff_model_check.tcl

# Write the plain constraints of each mode and corner
# The block's own constraints are read on the netlist and extraction, and
# the timer's commands are written with every budget as a number.
$(HANDOFF_SDC_WRITES): handoff-sdc-write-%: handoff-netlist fakeram-libs $(HANDOFF_SEQ_LIBS) $(HANDOFF_BLOCK_SDCS)
	$(HANDOFF_NICE) NETLIST=$(HANDOFF)/d2dx_port.v SPEF=$(HANDOFF_PARASITICS)/$(word 2,$(subst -, ,$*)).spef \
		CORNER=$(word 2,$(subst -, ,$*)) SDC=$(HANDOFF_WORK)/d2dx_port_$(word 1,$(subst -, ,$*))_block.sdc \
		TABLE=$(HANDOFF_WORK)/$(subst -,_,$*)_block_sdc.tsv PLAIN=$(HANDOFF)/d2dx_port_$(subst -,_,$*).sdc \
		FAKERAM_LIB_DIR=$(BUILD)/fakeram SEQ_LIB_DIR=$(HANDOFF_LIBERTY) sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl

# Read each plain SDC back without the sign-off tool
$(HANDOFF_SDC_CHECKS): handoff-sdc-check-%: handoff-sdc-write-%
	$(HANDOFF_NICE) NETLIST=$(HANDOFF)/d2dx_port.v SPEF=$(HANDOFF_PARASITICS)/$(word 2,$(subst -, ,$*)).spef \
		CORNER=$(word 2,$(subst -, ,$*)) SDC=$(HANDOFF)/d2dx_port_$(subst -,_,$*).sdc \
		TABLE=$(HANDOFF_WORK)/$(subst -,_,$*)_plain_sdc.tsv REFERENCE=$(HANDOFF_WORK)/$(subst -,_,$*)_block_sdc.tsv \
		FAKERAM_LIB_DIR=$(BUILD)/fakeram SEQ_LIB_DIR=$(HANDOFF_LIBERTY) sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl

# Inline the crossings so that the SDC reads from any folder
$(HANDOFF_WORK)/d2dx_port_func_block.sdc: constraints/func.sdc constraints/crossings.sdc flow/handoff.mk
	mkdir -p $(@D)
	sed -e '/^source constraints\/crossings.sdc$$/{r constraints/crossings.sdc' -e 'd}' $< > $@

$(HANDOFF_WORK)/d2dx_port_shift_block.sdc: constraints/shift.sdc flow/handoff.mk
	mkdir -p $(@D)
	cp $< $@

# Drop the driving cell and the output load for the timing models
# The model would count the driver into every arc, and the load into every
# clock-to-output table on top of the load that the top level gives. The
# views session applies the load again for its port timing.
$(HANDOFF_WORK)/d2dx_port_%_model.sdc: $(HANDOFF_WORK)/d2dx_port_%_block.sdc
	sed '/^set_driving_cell/d; /^set_load/d' $< > $@

$(HANDOFF_WORK)/d2dx_port_%_load.sdc: $(HANDOFF_WORK)/d2dx_port_%_block.sdc
	mkdir -p $(@D)
	sed -n '/^set_load/p' $< > $@
	test -s $@

# Run each readback on a bad input, where it must fail
# The inputs are made from the views in build/handoff: the GDS cut in half,
# OpenROAD's abstract with its obstructions over the notch, a netlist with
# one cell's master renamed, a max timing model cut in half, a min timing
# model whose first clock-to-output arc is 50 ps late, and a plain SDC that
# sources the sign-off tool's sdc.tcl.
check-handoff:
	test -n "$(PYTHON_EXE)" || { echo "handoff: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(HANDOFF_CASES)
	head -c $$(( $$(stat -c %s $(HANDOFF)/d2dx_port.gds) / 2 )) $(HANDOFF)/d2dx_port.gds > $(HANDOFF_CASES)/truncated.gds
	$(HANDOFF_NICE) $(PYTHON_EXE) scripts/handoff_gds_check.py --expect-fail read --lef $(HANDOFF)/d2dx_port.lef \
		$(HANDOFF_CASES)/truncated.gds
	$(HANDOFF_NICE) openroad -python -exit scripts/handoff_lef_check.py --expect-fail notch --tech-lef $(HANDOFF_TECH_LEF) \
		$(HANDOFF_WORK)/d2dx_port_bloated.lef $(HANDOFF_SOURCE).odb
	sed '0,/ SDFHx1_ASAP7_75t_L /s// d2dx_missing_cell /' $(HANDOFF)/d2dx_port.v > $(HANDOFF_CASES)/missing_cell.v
	grep -q d2dx_missing_cell $(HANDOFF_CASES)/missing_cell.v
	$(HANDOFF_NICE) EXPECT_FAIL=link NETLIST=$(HANDOFF_CASES)/missing_cell.v LEF=$(HANDOFF)/d2dx_port.lef \
		openroad -no_init -exit scripts/handoff_netlist_check.tcl
	head -n $$(( $$(wc -l < $(HANDOFF)/d2dx_port_func_SS_max.lib) / 2 )) $(HANDOFF)/d2dx_port_func_SS_max.lib \
		> $(HANDOFF_CASES)/truncated_func_SS_max.lib
	$(HANDOFF_NICE) EXPECT_FAIL=read MODEL_MAX=$(HANDOFF_CASES)/truncated_func_SS_max.lib \
		MODEL_MIN=$(HANDOFF)/d2dx_port_func_SS_min.lib WRAPPER=$(HANDOFF_WORK)/func_SS_wrapper.v \
		SDC=$(HANDOFF_WORK)/func_SS_wrapper.sdc BLOCK_TABLE=$(HANDOFF_WORK)/func_SS_block.tsv \
		REPORT=$(HANDOFF_CASES)/truncated_func_SS_model_check.txt sta -no_init -no_splash -exit scripts/handoff_model_check.tcl
	awk '!done && /timing_type : rising_edge;/ {armed = 1} \
		!done && armed && /values\("/ && ++seen % 2 == 1 { \
			text = $$0; sub(/.*values\("/, "", text); sub(/"\);.*/, "", text); \
			count = split(text, values, ","); text = ""; \
			for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 50); \
			sub(/values\(".*"\);/, "values(\"" text "\");"); done = seen >= 3} \
		{print}' $(HANDOFF)/d2dx_port_func_SS_min.lib > $(HANDOFF_CASES)/late_func_SS_min.lib
	! cmp -s $(HANDOFF)/d2dx_port_func_SS_min.lib $(HANDOFF_CASES)/late_func_SS_min.lib
	$(HANDOFF_NICE) EXPECT_FAIL=optimistic MODEL_MAX=$(HANDOFF)/d2dx_port_func_SS_max.lib \
		MODEL_MIN=$(HANDOFF_CASES)/late_func_SS_min.lib WRAPPER=$(HANDOFF_WORK)/func_SS_wrapper.v \
		SDC=$(HANDOFF_WORK)/func_SS_wrapper.sdc BLOCK_TABLE=$(HANDOFF_WORK)/func_SS_block.tsv \
		REPORT=$(HANDOFF_CASES)/late_func_SS_model_check.txt sta -no_init -no_splash -exit scripts/handoff_model_check.tcl
	sed '1i source /opt/signoff/sdc.tcl' $(HANDOFF)/d2dx_port_func_SS.sdc > $(HANDOFF_CASES)/sourced_func_SS.sdc
	$(HANDOFF_NICE) EXPECT_FAIL=source NETLIST=$(HANDOFF)/d2dx_port.v SPEF=$(HANDOFF_PARASITICS)/SS.spef CORNER=SS \
		SDC=$(HANDOFF_CASES)/sourced_func_SS.sdc TABLE=$(HANDOFF_CASES)/sourced_func_SS.tsv \
		REFERENCE=$(HANDOFF_WORK)/func_SS_block_sdc.tsv FAKERAM_LIB_DIR=$(BUILD)/fakeram SEQ_LIB_DIR=$(HANDOFF_LIBERTY) \
		sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
