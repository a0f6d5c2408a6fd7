THREADS ?= 8
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# CLOCK TREE
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_SINK_DISTANCE = 45
export CTS_REPEATER = BUFx4_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L
export PORT_REGISTER_LATE = 25
# Leaves more than the window ahead of a clock's latest tenth get one delay buffer for each step of the gap, at
# most three.
export BALANCE_WINDOW = 20
export BALANCE_STEP = 20
export BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# The hold margin covers what routing takes from the near-critical endpoints, and the SRAM write-data pins, which
# lost up to 16.4 ps, get 8 ps more at the SRAM clock pins. The specification derives both.
export HOLD_SLACK_MARGIN = 12
export MACRO_HOLD_UNCERTAINTY = 8
export CLOCK_SLEW_LIMIT = 60
export TYPICAL_LIBS = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# ROUTING
export SIGNAL_LAYERS = M2-$(MAX_ROUTING_LAYER)
export CLOCK_LAYERS = M4-$(MAX_ROUTING_LAYER)
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_SETUP_MARGIN = 10
export ROUTE_SETUP_FLOOR = -50
export ROUTE_HOLD_FLOOR = -5
export ROUTE_END_ITERATION = 64
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# FINISHING
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
export CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export MACRO_GDS = $(wildcard $(foreach macro,$(STBC_MACRO) $(STEER_MACRO),$(PLATFORM_DIR)/gds/$(macro).gds))
export STREAM_BLACK_BOXES = ^fakeram
export HANDOFF_DIR = $(BUILD_DIR)/handoff
export SDC_SHIFT ?= constraints/smap_shift.sdc
PICTURE ?= $(BUILD_DIR)/layout.png

# ECO
# The hand-off and sign-off take the layout after the ECO round.
export RELEASE_STAGE = 7_eco
export ECO_SLOW_SPEF ?=
export ECO_FAST_SPEF ?=
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# The ECO round repairs every hold endpoint below this margin in its own view. Its view read up to 3.3 ps more hold
# slack than sign-off on the 1.0 layout, and sign-off's hold target at FF is 5 ps, so the margin is 9 ps (the
# specification derives it).
export ECO_HOLD_MARGIN = 9
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_SETUP_SPARE = 50

# STAGE INPUTS
CLOSURE = flow/closure.mk
cts_INPUTS = $(BUILD_DIR)/place.odb flow/scripts/cts.tcl $(OPEN) $(COMMON) $(CLOSURE)
route_INPUTS = $(BUILD_DIR)/5_cts.odb flow/scripts/route.tcl flow/scripts/extract.tcl $(OPEN) $(COMMON) $(CLOSURE)
final_INPUTS = $(BUILD_DIR)/6_route.odb flow/scripts/final.tcl flow/scripts/extract.tcl flow/scripts/stream.py \
  $(OPEN) $(COMMON) $(CLOSURE)
eco_INPUTS = $(BUILD_DIR)/6_final.odb flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/stream.py $(OPEN) \
  $(COMMON) $(CLOSURE)
handoff_INPUTS = $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.v $(BUILD_DIR)/7_eco.gds flow/scripts/views.tcl \
  flow/scripts/mode_sdc.tcl flow/scripts/corner.tcl flow/scripts/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(COMMON) $(CLOSURE)
SLEW_INPUTS = flow/scripts/clock_slew.tcl flow/scripts/corner.tcl flow/scripts/extract.tcl $(SDC_FUNC) $(CLOSURE)

# STAGES
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/scripts/cts.tcl)

# The clock slew check must pass before routing, but a check that runs again in a new checkout does not route again.
$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.hash | $(BUILD_DIR)/reports/clock_slew_5_cts.pass
	$(call run_stage,route,$(OPENROAD) flow/scripts/route.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/final.hash
	$(call run_stage,final,$(OPENROAD) flow/scripts/final.tcl)
	$(call run_stage,stream,$(KLAYOUT_PYTHON) flow/scripts/stream.py)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.gds

# The clock slew at the typical corner is checked in a session of its own, and a stamp records each pass.
$(BUILD_DIR)/reports/clock_slew_%.pass: $(BUILD_DIR)/%.odb $(SLEW_INPUTS)
	$(call run_stage,clock_slew_$*,CORNER=tt CHECK_STAGE=$* $(OPENROAD) flow/scripts/clock_slew.tcl)
	@touch $@

# Each corner's views come from a session of their own, and so does each mode's SDC.
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,views_ss,CORNER=ss $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,views_ff,CORNER=ff $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,sdc_func,CORNER=ss VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(OPENROAD) flow/scripts/mode_sdc.tcl)
	$(call run_stage,sdc_shift,CORNER=ss VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) $(OPENROAD) flow/scripts/mode_sdc.tcl)
	cp $(BUILD_DIR)/7_eco.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(BUILD_DIR)/7_eco.v $(HANDOFF_DIR)/$(DESIGN_NAME).v

cts: $(BUILD_DIR)/reports/clock_slew_5_cts.pass
route: $(BUILD_DIR)/6_route.odb
final: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/clock_slew_6_final.pass
handoff: $(HANDOFF_DIR)/$(DESIGN_NAME).lef

# ECO ROUND
# A scripted round on the finished layout mends the last timing and electrical misses. It reads 6_final and
# writes 7_eco, so the layout before it stays beside it.
$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/eco.hash
	$(call run_stage,eco,$(OPENROAD) flow/scripts/eco.tcl)
	$(call run_stage,eco_stream,STREAM_STAGE=7_eco $(KLAYOUT_PYTHON) flow/scripts/stream.py)

$(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/7_eco.v: $(BUILD_DIR)/7_eco.gds

eco: $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/reports/clock_slew_7_eco.pass

picture: $(BUILD_DIR)/$(RELEASE_STAGE).def
	$(KLAYOUT_PYTHON) flow/scripts/picture.py $(BUILD_DIR)/$(RELEASE_STAGE).def $(PICTURE)

.PHONY: cts route final handoff eco picture
