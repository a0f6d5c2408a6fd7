include flow/settings.mk

export BUILD_DIR ?= build/smap
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys

.PHONY: all synth floorplan pdn scan place ci-flow check-floorplan run views signoff ci clean FORCE
.SECONDEXPANSION:

all: place

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes. Each stage's inputs are hashed into a
# stamp file, which is rewritten only when the hash differs.
COMMON = flow/settings.mk
OPEN = flow/scripts/open.tcl $(SDC_FUNC)
synth_INPUTS = $(RTL_FILES) flow/scripts/synth.tcl $(COMMON)
floorplan_INPUTS = $(BUILD_DIR)/synth.v flow/scripts/floorplan.tcl $(OPEN) $(COMMON)
pdn_INPUTS = $(BUILD_DIR)/floorplan.odb flow/scripts/pdn.tcl $(OPEN) $(COMMON)
scan_INPUTS = $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/no_scan.txt flow/scripts/scan.tcl flow/scripts/scan_chains.tcl $(OPEN) $(COMMON)
global_place_INPUTS = $(BUILD_DIR)/scan.odb flow/scripts/global_place.tcl $(OPEN) $(COMMON)
stitch_INPUTS = $(BUILD_DIR)/global_place.odb flow/scripts/stitch.tcl flow/scripts/scan_chains.tcl $(OPEN) $(COMMON)
repair_INPUTS = $(BUILD_DIR)/stitch.odb flow/scripts/repair.tcl $(OPEN) $(COMMON)
place_INPUTS = $(BUILD_DIR)/repair.odb flow/scripts/detail_place.tcl $(OPEN) $(COMMON)

$(BUILD_DIR)/%.hash: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "LANES=$(LANES)"; md5sum /dev/null $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage logs to logs/STAGE.log and records its run time in logs/STAGE.time.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	( $(2) ) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/logs/$(1).time; \
	grep -E '^(FLOORPLAN|SCAN|PLACE|[a-z_]+: )' $(BUILD_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD_DIR)/logs/$(1).log; exit $$status; fi
endef

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(call run_stage,synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD_DIR)/no_scan.txt: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/scripts/pdn.tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.hash
	$(call run_stage,scan,$(OPENROAD) flow/scripts/scan.tcl)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	$(call run_stage,global_place,$(OPENROAD) flow/scripts/global_place.tcl)

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.hash
	$(call run_stage,stitch,$(OPENROAD) flow/scripts/stitch.tcl)

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/repair.hash
	$(call run_stage,repair,$(OPENROAD) flow/scripts/repair.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(call run_stage,place,$(OPENROAD) flow/scripts/detail_place.tcl)

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb

# CHECKS
CHECK_DB ?= $(BUILD_DIR)/place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) checks/floorplan.tcl

# CI runs the flow through global placement, whose scripts stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin, and then the floorplan check.
ci-flow: $(BUILD_DIR)/global_place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/global_place.odb

# A script of one's own, such as an inspection of a stage database, in the flow's settings
run:
	$(OPENROAD) $(SCRIPT)

# LATER STAGES
include flow/closure.mk
# The ECO round runs its detailed route, its check and its last step in sessions of their own (eco.tcl starts
# them). Their scripts are inputs of the round. They are listed here, since an edit to flow/closure.mk, an input of
# the clock tree stage, would build the tree and route again.
eco_INPUTS += flow/scripts/eco_common.tcl flow/scripts/eco_route.py flow/scripts/eco_check.tcl \
  flow/scripts/eco_finish.tcl

# HAND-OFF VIEWS
# The LEF, both Liberty files and the SDC of each mode are committed in views/, and sign-off holds them to the
# ones that make rebuilds. The GDS, netlist and SPEF stay in the build.
VIEW_FILES = $(DESIGN_NAME).lef $(DESIGN_NAME)_ss.lib $(DESIGN_NAME)_ff.lib $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc
views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/

# SIGN-OFF
# The whole sign-off from a clean checkout: every stage to GDS and the hand-off views, the signoff command, then the
# project's own checks. SIGNOFF_FLAGS passes options to the signoff command, such as --record after a change that
# moves its figures, or --release. The command takes the two in separate runs. Each step runs whatever the one before
# it gave, and the target fails unless both exited with 0.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = build/signoff.status
signoff: final eco handoff
	@rm -f $(SIGNOFF_STATUS)
	signoff run signoff/smap.toml $(SIGNOFF_FLAGS); echo "smap signoff exit $$?" >> $(SIGNOFF_STATUS)
	checks/run_all.sh $(BUILD_DIR); echo "smap checks exit $$?" >> $(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS)
	@test $$(grep -c ' exit 0$$' $(SIGNOFF_STATUS)) -eq 2

# CONTINUOUS INTEGRATION
# Function checks on the sources, the flow through global placement
# with its own stops, the early sign-off on the placed database, the floorplan check, and the model's self-test.
# Each step counts as one test. The goals hold the bench's latency and the die area, so the function checks run with
# the placement check on the database that global placement legalizes.
CI_DIR = build/ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "== $$name"; if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; tail -30 $(CI_DIR)/$$name.log; fi; }; \
	step model python3 model/test_smap_model.py; \
	step csd_table sh -c 'python3 model/gen_csd_table.py && git diff --exit-code rtl/smap_csd_table.v'; \
	step vectors sh -c 'python3 tests/gen_cases.py && python3 tests/gen_tag_cases.py && git diff --exit-code tests/cases tests/tag_cases.svh'; \
	step xprop checks/xprop.sh $(CI_DIR)/xprop; \
	step reset_sync checks/reset_sync.sh; \
	step sram_access checks/sram_access.sh $(CI_DIR)/sram_access; \
	step tag_bench tests/run_tag_bench.sh $(CI_DIR)/tag_bench; \
	step edge_bench tests/run_edge_bench.sh $(CI_DIR)/edge_bench; \
	step flow $(MAKE) --no-print-directory ci-flow THREADS=$(THREADS); \
	step signoff_function signoff run signoff/smap.toml --only lock,design,bench,mutants,coverage,placement,goals \
	  -D stage=global_place --out $(CI_DIR)/function; \
	step signoff_early signoff run signoff/smap.toml --early $(BUILD_DIR)/global_place.odb --out $(CI_DIR)/early; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)
