include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD ?= build/flow
NUM_CORES ?= 8
PYTHON ?= python3

# A layout: its design file, build folder, flow settings and sign-off configuration. The base revision's are
# the defaults; the compact derivative sets its own (see the target compact).
FLOW_CONFIG ?= flow/config.mk
FLOW_VARIANT ?= base
SIGNOFF_CONFIG ?= signoff/ittiri_cfr.toml

# Settings of a layout that synthesis and the timing reports read as well: the clk period of a speed grade
# (ps; empty for the constraints' own), the thresholds that synthesis maps to (empty for RVT and LVT) and
# the synthesis effort and goal (empty for the defaults)
CLK_PERIOD_PS := $(shell sed -n 's/^export CLK_PERIOD_PS = //p' $(FLOW_CONFIG))
SYNTH_VT := $(shell sed -n 's/^export SYNTH_VT = //p' $(FLOW_CONFIG))
SYNTH_EFFORT := $(shell sed -n 's/^export SYNTH_EFFORT = //p' $(FLOW_CONFIG))
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL = //p' $(FLOW_CONFIG))
# Pin file that the layout takes, as an input of its floorplan stage
PIN_PLACEMENT_FILE := $(shell sed -n 's|^export PIN_PLACEMENT ?*= $$(PROJECT_DIR)/||p' $(FLOW_CONFIG))
export CLK_PERIOD_PS SYNTH_VT SYNTH_EFFORT SYNTH_GOAL

RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
RTL_DEFINES = $(shell $(PYTHON) -c "import json; print(' '.join('%s=%s' % item for item in json.load(open('$(DESIGN_JSON)')).get('defines', {}).items()))" 2>/dev/null)

ORFS_WORK = $(abspath $(BUILD))/orfs
RESULTS = $(ORFS_WORK)/results/asap7/ittiri_cfr/$(FLOW_VARIANT)
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/ittiri_cfr/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYOUT_EXE) FLOW_VARIANT=$(FLOW_VARIANT)
STAMPS = $(BUILD)/stamps
REPORTS = $(BUILD)/reports
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --config $(FLOW_CONFIG)
CLOCK_ESTIMATE_LAYERS = $(shell sed -n 's/^export CLOCK_ESTIMATE_LAYERS = //p' flow/config.mk)

.PHONY: signoff-release check-spares check-spares-bad drc-seeds drc-windows drc-windows-bad gate-mutants release-base equivalence-release equivalence-release-bad all synth floorplan global-place place timing-global-place timing-place congestion equivalence early \
	check-floorplan check-floorplan-bad ci-flow clean-flow picture test-model test-units fourstate signoff-function ci check-targets check-targets-global-place check-targets-bad bench-four-state signoff FORCE \
	cts route final gds

all: timing-place check-floorplan

# Stage inputs
# Each stamp holds a digest of its stage's inputs, the stamp of the stage before included, and is
# rewritten only when that digest changes. A stage therefore runs again when the content of one of
# its inputs changes, whatever the files' dates.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$(NUM_CORES) $(RTL_DEFINES) $(CLK_PERIOD_PS) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_GOAL),$(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$(NUM_CORES),$(STAMPS)/synth $(sort flow/config.mk flow/closure.mk $(FLOW_CONFIG)) flow/outline.py flow/footprint.tcl flow/pins.tcl $(PIN_PLACEMENT_FILE) flow/scan_swap.tcl flow/macros.tcl \
		flow/blockages.tcl flow/regions.tcl flow/pdn.tcl flow/check_supply.tcl)

$(STAMPS)/global-place: $(STAMPS)/floorplan FORCE
	$(call stamp,,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/spares.tcl)

$(STAMPS)/place: $(STAMPS)/global-place FORCE
	$(call stamp,,$(STAMPS)/global-place)

$(STAMPS)/timing-%: $(STAMPS)/% FORCE
	$(call stamp,,$(STAMPS)/$* constraints/func.sdc flow/report_place.tcl flow/endpoint_counts.tcl)

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,,$(STAMPS)/place constraints/func.sdc flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_order.tcl flow/report_layout.tcl flow/endpoint_counts.tcl)

$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stamp,,$(STAMPS)/cts flow/route_prepare.tcl flow/route_repair.tcl flow/vt_recover.tcl flow/decap.tcl flow/route_trim.tcl flow/clock_trim.tcl flow/extract_spef.tcl \
		flow/route_hold.tcl flow/hold_corner.tcl)

$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call stamp,,$(STAMPS)/route flow/report_layout.tcl flow/endpoint_counts.tcl)

$(STAMPS)/equivalence: $(STAMPS)/timing-place FORCE
	$(call stamp,,$(STAMPS)/timing-place tools/equivalence.sh)

# Synthesis
synth: $(BUILD)/synth/ittiri_cfr.v

$(BUILD)/synth/ittiri_cfr.v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth.new && mkdir -p $(BUILD)/synth.new
	SYNTH_DEFINES="$(RTL_DEFINES)" $(call synthesize,$(BUILD)/synth.new,constraints/func.sdc,$(RTL_FILES))
	rm -rf $(BUILD)/synth && mv $(BUILD)/synth.new $(BUILD)/synth

# Floorplan: outline, pins, scan flops, macros, keep-outs, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/synth/ittiri_cfr.v
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/ittiri_cfr.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: a first global placement, the scan chains stitched by location, timing-driven global
# placement, repair and detailed placement
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global-place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing at the slow corner with derates and uncertainty, and the DEF and netlist for the checks
timing-global-place: $(REPORTS)/global-place/summary.rpt
timing-place: $(REPORTS)/place/summary.rpt

$(REPORTS)/global-place/summary.rpt: $(STAMPS)/timing-global-place $(RESULTS)/3_3_place_gp.odb
	$(call report_timing,3_3_place_gp)

$(REPORTS)/place/summary.rpt: $(STAMPS)/timing-place $(RESULTS)/3_place.odb
	$(call report_timing,3_place)

# A name that the constraints give but the design lacks fails the report too.
define report_timing
mkdir -p $(@D)
PLACED_ODB=$(RESULTS)/$(1).odb PLACED_DEF=$(RESULTS)/$(1).def PLACED_NETLIST=$(RESULTS)/$(1).v \
	REPORT_DIR=$(@D) SDC_FILE=constraints/func.sdc \
	$(LAYOUT_EXE) -exit -threads $(NUM_CORES) flow/report_place.tcl > $(@D)/timing.log 2>&1 \
	|| { tail -20 $(@D)/timing.log; exit 1; }
if grep "not found" $(@D)/timing.log; then exit 1; fi
cat $(@D)/summary.rpt
endef

# Global route of the placed design, for the congestion at the channel mouths and beside the M7 bands
congestion: $(REPORTS)/place/congestion.log

$(REPORTS)/place/congestion.log: $(REPORTS)/place/summary.rpt flow/congestion.tcl
	PLACED_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(@D) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) flow/congestion.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	sed -n '/Final congestion report/,/Total wirelength/p' $@

# Clock tree: trees for clk and hclk, the SRAMs hung on the clk tree, setup and hold repair at both corners
cts: $(REPORTS)/cts/summary_slow.rpt

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(REPORTS)/cts/summary_slow.rpt: $(RESULTS)/4_cts.odb
	$(call report_layout,4_cts,placement)

# Routing: global route with repair, decap, detailed route, fillers
route: $(RESULTS)/5_route.odb

# Hold margin after the trim (ps), where the layout sets one
ROUTED_HOLD_MARGIN := $(shell sed -n 's/^export ROUTED_HOLD_MARGIN = //p' $(FLOW_CONFIG))

$(RESULTS)/5_route.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	$(ORFS) do-route
	grep -E 'GRT-9038|Final congestion|^Total ' $(ORFS_LOGS)/5_1_grt.log | tail -3
	grep -E 'DRT-0198|violations' $(ORFS_LOGS)/5_2_route.log | tail -3
	$(if $(ROUTED_HOLD_MARGIN),grep '^Routed hold' $(ORFS_LOGS)/5_2_route.log)

# Final views: DEF, database and netlist, then timing on extracted wires at both corners
final: $(REPORTS)/final/summary_slow.rpt

$(RESULTS)/6_final.def: $(STAMPS)/final $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(REPORTS)/final/summary_slow.rpt: $(RESULTS)/6_final.def
	$(call report_layout,6_final,extracted)

# GDS: the final DEF streamed with the platform's layer map, cells kept as instances
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# Timing of a layout at both corners, one session each: $(call report_layout,STAGE,PARASITICS)
report_layout = $(call report_layout_at,$(RESULTS)/$(1).odb,$(2))

define report_layout_at
mkdir -p $(@D)
for corner in fast slow typical; do \
	LAYOUT_ODB=$(1) CORNER=$$corner PARASITICS=$(2) REPORT_DIR=$(@D) SDC_FILE=constraints/func.sdc \
		CLOCK_ESTIMATE_LAYERS="$(CLOCK_ESTIMATE_LAYERS)" \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) flow/report_layout.tcl > $(@D)/timing_$$corner.log 2>&1 \
		|| { tail -20 $(@D)/timing_$$corner.log; exit 1; }; \
	if grep "not found" $(@D)/timing_$$corner.log; then exit 1; fi; \
	if test $$corner = typical; then grep -E "^(Clock|Total)" $(@D)/power_typical.rpt; continue; fi; \
	echo "$$corner:"; cat $(@D)/summary_$$corner.rpt; \
done
endef

# clk register arrivals of a routed layout at each corner, by module and branch and at the end leaves,
# on the flow's extraction or on the SPEF files of a sign-off run (CLOCK_SINKS_SPEF=build/signoff/ittiri_cfr/parasitics)
CLOCK_SINKS_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SINKS_SPEF ?=
CLOCK_SINKS_OUT ?= $(REPORTS)/clock_sinks
# A spread over this (ps) at any corner fails; empty: not judged
CLOCK_SPREAD_LIMIT ?=

.PHONY: clock-sinks clock-spread clock-spread-bad

clock-sinks:
	mkdir -p $(CLOCK_SINKS_OUT)
	for corner in slow typical fast; do \
		tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac); \
		LAYOUT_ODB=$(CLOCK_SINKS_ODB) CORNER=$$corner SDC_FILE=constraints/func.sdc REPORT_DIR=$(CLOCK_SINKS_OUT) \
			CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) \
			SPEF=$(if $(CLOCK_SINKS_SPEF),$(CLOCK_SINKS_SPEF)/$$tag.spef) \
			$(LAYOUT_EXE) -exit -threads $(NUM_CORES) flow/clock_sinks.tcl > $(CLOCK_SINKS_OUT)/clock_sinks_$$corner.log 2>&1 \
			|| { tail -20 $(CLOCK_SINKS_OUT)/clock_sinks_$$corner.log; exit 1; }; \
		head -1 $(CLOCK_SINKS_OUT)/clock_sinks_$$corner.rpt; \
		grep -E "^(PASS|FAIL) clk spread" $(CLOCK_SINKS_OUT)/clock_sinks_$$corner.log || true; \
	done

# The tree builder's 20 ps spread on the sign-off run's extraction, for the base, the derivative and the fast
# grade, and the check seen to fail at a limit under the base's spread
clock-spread:
	$(MAKE) clock-sinks CLOCK_SPREAD_LIMIT=20 CLOCK_SINKS_SPEF=build/signoff/ittiri_cfr/parasitics \
		CLOCK_SINKS_OUT=build/clock_spread/base
	$(MAKE) clock-sinks CLOCK_SPREAD_LIMIT=20 CLOCK_SINKS_ODB=$(COMPACT_RESULTS)/6_final.odb \
		CLOCK_SINKS_SPEF=build/signoff/ittiri_cfr_compact/parasitics CLOCK_SINKS_OUT=build/clock_spread/compact
	$(MAKE) clock-sinks CLOCK_SPREAD_LIMIT=20 FLOW_CONFIG=flow/fast.mk CLOCK_SINKS_ODB=$(FAST_RESULTS)/6_final.odb \
		CLOCK_SINKS_SPEF=build/signoff/ittiri_cfr_fast/parasitics CLOCK_SINKS_OUT=build/clock_spread/fast

clock-spread-bad:
	! $(MAKE) clock-sinks CLOCK_SPREAD_LIMIT=15 CLOCK_SINKS_SPEF=build/signoff/ittiri_cfr/parasitics \
		CLOCK_SINKS_OUT=build/clock_spread/bad > build/clock_spread_bad.log 2>&1
	grep -q "FAIL clk spread at SS" build/clock_spread/bad/clock_sinks_slow.log
	@echo "the spread check failed at a 15 ps limit, as it must"

# Equivalence of the placed netlist with the RTL, scan held off
equivalence: $(BUILD)/equivalence/report.json

$(BUILD)/equivalence/report.json: $(STAMPS)/equivalence $(REPORTS)/place/summary.rpt
	$(call prove_equal,$(BUILD)/equivalence,$(RESULTS)/3_place.v,$(BUILD)/synth,$(RTL_FILES),$(RTL_DEFINES))

# Early sign-off run on the placed DEF
early: timing-place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff_early -j $(NUM_CORES)

# Floorplan and scan targets on the placed design
check-floorplan: timing-place
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def

# The check must fail on a floorplan with planted faults, and name each of them
check-floorplan-bad:
	mkdir -p $(REPORTS)
	$(CHECK_FLOORPLAN) --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
		> $(REPORTS)/check_floorplan_bad.txt; test $$? -eq 1
	for fault in "macro u_work_a0" "macro u_work_b3" "macro u_outgoing1" "ECO edge" "halos" "pins symbol input" \
		"M7 bands" "scan chains"; do \
		grep -q "^FAIL $$fault" $(REPORTS)/check_floorplan_bad.txt || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the floorplan check failed on tests/cases/bad_floorplan.def, as it must"

# Spare-cell pool: every row site within 30 um of a spare of each kind
SPARES_DEF ?= $(RESULTS)/6_final.def

check-spares:
	$(PYTHON) flow/check_spares.py $(SPARES_DEF)

check-spares-bad:
	mkdir -p $(REPORTS)
	! $(PYTHON) flow/check_spares.py tests/cases/spares/sparse.def > $(REPORTS)/check_spares_bad.txt
	grep -q "^FAIL register .* 99.4 um" $(REPORTS)/check_spares_bad.txt
	@echo "the spare-cell check failed on tests/cases/spares/sparse.def, as it must"

# CI: synthesis to global placement, then the checks, the early sign-off run and the proof on that layout
ci-flow: ci-layout check-floorplan-bad check-spares-bad

ci-layout: timing-global-place
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_3_place_gp.def --global-placement
	$(PYTHON) flow/check_spares.py $(RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff_early_global_place -j $(NUM_CORES)
	$(call prove_equal,$(BUILD)/equivalence_global_place,$(RESULTS)/3_3_place_gp.v,$(BUILD)/synth,$(RTL_FILES),$(RTL_DEFINES))

clean-flow:
	rm -rf $(BUILD)

# Placement picture for the run records
picture: $(REPORTS)/place/summary.rpt
	PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(abspath $(REPORTS))/place/placement.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(REPORTS)/place/picture.log 2>&1 || { tail -5 $(REPORTS)/place/picture.log; exit 1; }
	test -s $(REPORTS)/place/placement.png

# Tests outside the sign-off command: the model and the unit testbenches
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/cfr_model.py check-pkg rtl/cfr_pkg.sv
	$(PYTHON) model/cfr_model.py banks

test-units:
	$(MAKE) -C tb/unit_periphery
	$(MAKE) -C tb/unit

# Each clock gate's unit check, seen failing on gates whose enable is held on or has lost a term, and the
# unit benches on the sign-off survivors that the top-level bench cannot reach
gate-mutants:
	$(MAKE) -C tb/unit_periphery gate-mutants survivor-mutants
	$(MAKE) -C tb/unit gate-mutants

# Release 1.1's RTL against release 1.0's, at the ports: each unit that 1.1 changed is proved equal to
# its 1.0 version with its clock gates read as enables, and every other file is 1.0's but for the top's
# test enable connections. Both releases are taken from their commits.
RELEASE_BASE = 28d5488
RELEASE_BASE_DIR = build/release_base
RELEASE_CURRENT = acb0136
RELEASE_CURRENT_DIR = build/release_current
RELEASE_UNITS = cfr_registers cfr_pass_sequencer cfr_input_stage cfr_output_reorder
RELEASE_UNIT_FILES = rtl/cfr_registers.sv rtl/cfr_map_checker.sv rtl/cfr_pass_sequencer.sv rtl/cfr_segment_setup.sv \
	rtl/cfr_address_generator.sv rtl/cfr_input_stage.sv rtl/cfr_output_reorder.sv
RELEASE_CURRENT_FILES = $$($(PYTHON) -c "import json; print(' '.join('$(RELEASE_CURRENT_DIR)/' + name \
	for name in json.load(open('$(RELEASE_CURRENT_DIR)/design.json'))['files']))")

release-base:
	rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_DIR)
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(RELEASE_BASE_DIR)
	rm -rf $(RELEASE_CURRENT_DIR) && mkdir -p $(RELEASE_CURRENT_DIR)
	git archive $(RELEASE_CURRENT) rtl design.json | tar -x -C $(RELEASE_CURRENT_DIR)

equivalence-release: release-base
	cd $(RELEASE_CURRENT_DIR) && $(PYTHON) $(abspath tb/proofs/release_diff.py) --base $(abspath $(RELEASE_BASE_DIR)) \
		--proved $(RELEASE_UNIT_FILES)
	$(call prove_units_release,build/equivalence_release,$(RELEASE_BASE_DIR)/rtl,$(RELEASE_UNITS),$(RELEASE_CURRENT_FILES))

# Seen failing once: the first user table's gate loses its final-result term, so the table keeps a
# stale user count and RB total, and the register file's proof must find the difference.
RELEASE_BAD = build/equivalence_release_bad
equivalence-release-bad: release-base
	rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	cp -r $(RELEASE_CURRENT_DIR)/rtl $(RELEASE_CURRENT_DIR)/design.json $(RELEASE_BAD)/
	sed -i 's/ | (close_valid \& close_has_slot) | finish\[1\];/ | (close_valid \& close_has_slot);/' $(RELEASE_BAD)/rtl/cfr_map_checker.sv
	! cmp -s $(RELEASE_CURRENT_DIR)/rtl/cfr_map_checker.sv $(RELEASE_BAD)/rtl/cfr_map_checker.sv
	status=0; $(call prove_units_release,$(RELEASE_BAD)/proof,$(RELEASE_BASE_DIR)/rtl,cfr_registers,$$($(PYTHON) -c "import json; \
		print(' '.join('$(RELEASE_BAD)/' + name for name in json.load(open('$(RELEASE_BAD)/design.json'))['files']))")) \
		> $(RELEASE_BAD)/proof.log 2>&1 || status=$$?; \
	tail -1 $(RELEASE_BAD)/proof.log; \
	test $$status -eq 1 && echo "the release proof fails on the mutated gate enable, as it must"

# More draws of the sign-off DRC check's windows, after make signoff, and the windows that all draws
# together covered, for each revision with a layout of its own in metal: the base, the derivative, the
# metal change and the fast grade. The revisions' draws run side by side, one seed after another within each.
DRC_SEEDS = 11 12 13 14
DRC_CONFIGS ?= ittiri_cfr ittiri_cfr_compact ittiri_cfr_metal ittiri_cfr_fast
DRC_THREADS ?= 4
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

drc-seeds:
	mkdir -p build/drc
	status=0; for config in $(DRC_CONFIGS); do \
		( for seed in $(DRC_SEEDS); do \
			signoff run signoff/$$config.toml --only drc --seed $$seed --out build/drc/$$config-$$seed -j $(DRC_THREADS) \
				> build/drc/$$config-$$seed.log 2>&1 || echo "$$config seed $$seed failed" > build/drc/$$config-$$seed.failed; \
		done ) & \
	done; wait; \
	for config in $(DRC_CONFIGS); do for seed in $(DRC_SEEDS); do \
		echo "$$config seed $$seed: $$(tail -1 build/drc/$$config-$$seed.log)"; \
		if test -f build/drc/$$config-$$seed.failed; then status=1; rm build/drc/$$config-$$seed.failed; fi; \
	done; done; exit $$status

drc-windows:
	status=0; for config in $(DRC_CONFIGS); do \
		$(KLAYOUT_PYTHON) flow/drc_windows.py build/signoff/$$config $(foreach seed,$(DRC_SEEDS),build/drc/$$config-$(seed)) \
			|| status=1; \
	done; exit $$status

drc-windows-bad:
	! $(KLAYOUT_PYTHON) flow/drc_windows.py tests/cases/drc/no_drc > build/drc_windows_bad.log 2>&1
	grep -q "no drc check" build/drc_windows_bad.log && echo "the window count fails on a run without the drc check, as it must"

# Four-state reset check: no control output unknown once the resets have acted, through one symbol
FOURSTATE_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv

# Each revision in turn: the metal revision's flag must come out of reset known and clear as well
FOURSTATE_REVISIONS = 1 2

fourstate:
	for revision in $(FOURSTATE_REVISIONS); do \
		folder=build/fourstate/revision_$$revision; \
		mkdir -p $$folder; \
		{ echo +define+CFR_REVISION=$$revision; printf '%s\n' $(RTL_FILES) $(FOURSTATE_MODELS) tb/fourstate/cfr_fourstate_tb.sv; } \
			> $$folder/files.f; \
		$(call simulate_four_state,$$folder/files.f,cfr_fourstate_tb,$$folder/run.log); \
		echo "revision $$revision: $$(tail -n 1 $$folder/run.log)"; \
		tail -n 1 $$folder/run.log | grep -qE "^[0-9]+ passed, 0 failed$$" || exit 1; \
	done

# Function checks of the sign-off command: lock, design, testbench, coverage and mutants
signoff-function:
	signoff run signoff/ittiri_cfr.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(NUM_CORES)

# The test command of continuous integration
# The base revision's, the derivative's and the fast grade's flows to global placement run side by side, each with
# its own log
ci-layouts:
	mkdir -p build
	$(MAKE) --no-print-directory ci-flow > build/ci_flow_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory compact-ci-layout > build/ci_flow_compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory fast-ci-layout > build/ci_flow_fast.log 2>&1; fast=$$?; \
	wait $$base; base=$$?; \
	wait $$compact; compact=$$?; \
	echo "== base revision, synthesis to global placement"; tail -40 build/ci_flow_base.log; \
	echo "== compact derivative, synthesis to global placement"; tail -40 build/ci_flow_compact.log; \
	echo "== fast speed grade, synthesis to global placement"; tail -40 build/ci_flow_fast.log; \
	test $$base -eq 0 -a $$compact -eq 0 -a $$fast -eq 0

ci: test-model test-units gate-mutants fourstate bench-four-state signoff-function ci-layouts check-targets-global-place check-targets-bad \
	check-supply-sources check-supply-sources-bad proofs proofs-bad check-eco-bad validate-eco power-breakdown-bad \
	hold-breakdown-bad check-design-metal validate-metal metal-splice-bad check-design-compact validate-compact check-design-fast validate-fast reset-bench reset-bench-bad reset-bench-bad-short reset-bench-bad-ports \
	area-breakdown-bad

# Targets that the sign-off command does not measure (SLVT share, cell count), on a DEF
check-targets: $(REPORTS)/place/summary.rpt
	$(PYTHON) flow/check_targets.py $(RESULTS)/3_place.def

check-targets-global-place: $(REPORTS)/global-place/summary.rpt
	$(PYTHON) flow/check_targets.py $(RESULTS)/3_3_place_gp.def

# The same check must fail on a layout with too many SLVT cells
check-targets-bad:
	! $(PYTHON) flow/check_targets.py tests/cases/targets_bad/slvt_heavy.def
	@echo "the target check failed on tests/cases/targets_bad/slvt_heavy.def, as it must"

# The testbench's runs in the project's four-state simulator (the sign-off command runs them in Verilator)
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

bench-four-state:
	mkdir -p build/bench_four_state
	printf '%s\n' $(BENCH_FILES) tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/TIEHIx1_ASAP7_75t_R.sv \
		tb/models/TIELOx1_ASAP7_75t_R.sv > build/bench_four_state/files.f
	for run in $(BENCH_RUNS); do \
		log=build/bench_four_state/$$run.log; \
		$(call simulate_run,build/bench_four_state/files.f,ittiri_cfr_tb,$$(echo $$run | tr ',' ' ') +period_ns=0.9434,$$log); \
		tail -n 1 $$log | grep -qx "BENCH PASS" || { echo "$$run failed"; exit 1; }; \
		echo "$$run: BENCH PASS"; \
	done
	printf '%s\n' $(RTL_FILES) $(FOURSTATE_MODELS) \
		tb/cfr_tb_pkg.sv tb/cfr_tb_ahb_master.sv tb/ittiri_cfr_reset_tb.sv > build/bench_four_state/reset_files.f
	for run in +test=short_reset,+seed=2 +test=restart,+seed=1; do \
		log=build/bench_four_state/reset_$$run.log; \
		$(call simulate_run,build/bench_four_state/reset_files.f,ittiri_cfr_reset_tb,$$(echo $$run | tr ',' ' ') +period_ns=0.9434,$$log); \
		tail -n 1 $$log | grep -qx "BENCH PASS" || { echo "reset $$run failed"; exit 1; }; \
		echo "reset $$run: BENCH PASS"; \
	done

# Scan shift: every chain of NETLIST shifted in shift mode at 100 MHz and checked against CHAINS
NETLIST ?= $(RESULTS)/3_place.v
CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_BUILD = build/scan
SCAN_CELLS = tb/scan/cells/asap7_cells.v
SCAN_THREADS = 4

.PHONY: scan-shift scan-shift-bad

# Simulation of a netlist: $(call scan_build,WORK_DIR,NETLIST)
define scan_build
mkdir -p $(1)
verilator --binary --timing --build-jobs $(SCAN_THREADS) --verilate-jobs $(SCAN_THREADS) --threads 1 \
	-Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb --Mdir $(1)/obj -o scan_shift \
	$(SCAN_CELLS) $(2) tb/scan/scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Expected chains from a chains file and the netlist: $(call scan_expect,WORK_DIR,NETLIST,CHAINS)
define scan_expect
mkdir -p $(1)
$(PYTHON) tb/scan/make_chains.py --netlist $(2) --chains $(3) --cells $(SCAN_CELLS) --output $(1)/expected.txt \
	> $(1)/chains.log || { cat $(1)/chains.log; exit 1; }
endef

# One run from a random start state: $(call scan_run,WORK_DIR,BINARY)
scan_run = $(2) +verilator+rand+reset+2 +verilator+seed+1 +chains=$(1)/expected.txt > $(1)/run.log

# A run that must fail, by the streams of the chains listed: $(call scan_run_bad,WORK_DIR,BINARY,FAILED_COUNT,CHAINS)
define scan_run_bad
! $(call scan_run,$(1),$(2))
cat $(1)/run.log
tail -n 1 $(1)/run.log | grep -qE "^[0-9]+ passed, $(3) failed$$"
for chain in $(4); do \
	grep -qE "^chain $$chain .*: FAIL, [0-9]+ of [0-9]+ bits wrong" $(1)/run.log || { echo "chain $$chain did not fail"; exit 1; }; \
done
endef

$(SCAN_BUILD)/stamps/netlist: FORCE
	$(call stamp,$(abspath $(NETLIST)),$(NETLIST) $(SCAN_CELLS) tb/scan/scan_shift_tb.sv)

$(SCAN_BUILD)/netlist/obj/scan_shift: $(SCAN_BUILD)/stamps/netlist
	$(call scan_build,$(SCAN_BUILD)/netlist,$(NETLIST))

scan-shift: $(SCAN_BUILD)/netlist/obj/scan_shift
	$(call scan_expect,$(SCAN_BUILD)/netlist,$(NETLIST),$(CHAINS))
	$(call scan_run,$(SCAN_BUILD)/netlist,$<); status=$$?; cat $(SCAN_BUILD)/netlist/run.log; exit $$status

# Bad inputs: a chains file that miscounts chains 1 and 16, and a netlist copy with chain 5 cut in the middle
$(SCAN_BUILD)/cut/netlist.v: $(SCAN_BUILD)/stamps/netlist tests/cases/scan_shift/make_bad_inputs.py
	$(PYTHON) tests/cases/scan_shift/make_bad_inputs.py netlist --netlist $(NETLIST) --cells $(SCAN_CELLS) --chain 5 --output $@

$(SCAN_BUILD)/cut/obj/scan_shift: $(SCAN_BUILD)/cut/netlist.v
	$(call scan_build,$(SCAN_BUILD)/cut,$<)

scan-shift-bad: $(SCAN_BUILD)/netlist/obj/scan_shift $(SCAN_BUILD)/cut/obj/scan_shift
	mkdir -p $(SCAN_BUILD)/miscounted
	$(PYTHON) tests/cases/scan_shift/make_bad_inputs.py chains --chains $(CHAINS) --longer 1 --shorter 16 \
		--output $(SCAN_BUILD)/miscounted/scan_chains.txt
	$(call scan_expect,$(SCAN_BUILD)/miscounted,$(NETLIST),$(SCAN_BUILD)/miscounted/scan_chains.txt)
	$(call scan_run_bad,$(SCAN_BUILD)/miscounted,$(SCAN_BUILD)/netlist/obj/scan_shift,2,1 16)
	$(call scan_expect,$(SCAN_BUILD)/cut,$(SCAN_BUILD)/cut/netlist.v,$(CHAINS))
	$(call scan_run_bad,$(SCAN_BUILD)/cut,$(SCAN_BUILD)/cut/obj/scan_shift,1,5)
	@echo "the scan shift simulation failed on both bad inputs, as it must"

# Sign-off of the three revisions: the base layout to GDS, the ECO and the metal change on its routed
# database, the hand-off views, the sign-off command on each configuration in turn, and the project's own
# checks on each final layout with four further DRC draws on the metal revision. Every
# step runs even after a failure, so one run shows all that is open; make fails at the end if any did.
# SIGNOFF_ARGS passes options to the sign-off command (--record, --release).
SIGNOFF_ARGS ?=

signoff: final gds check-floorplan eco metal-eco compact fast views-base views-eco views-metal views-compact views-fast
	status=0; \
	mkdir -p build/signoff; \
	for config in ittiri_cfr ittiri_cfr_eco ittiri_cfr_metal ittiri_cfr_compact ittiri_cfr_fast; do \
		memory=build/signoff/$$config.memory; \
		( while sleep 10; do free -m | awk '/^Mem:/ {print $$3}'; done ) > $$memory & sampler=$$!; \
		signoff run signoff/$$config.toml --out build/signoff/$$config -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
		kill $$sampler; \
		echo "$$config: peak memory in use $$(sort -n $$memory | tail -1) MB"; \
	done; \
	$(MAKE) views-signoff-ir || status=1; \
	$(MAKE) check-base-pins check-compact-pins check-fast-lef check-fast-lef-bad || status=1; \
	$(MAKE) check-parasitics || status=1; $(MAKE) check-parasitics-bad || status=1; \
	$(PYTHON) flow/check_targets.py $(RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_targets.py $(ECO_RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_targets.py $(METAL_LAYOUT)/6_final.def || status=1; \
	$(PYTHON) flow/check_targets.py $(COMPACT_RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_targets.py $(FAST_RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_spares.py $(RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_spares.py $(COMPACT_RESULTS)/6_final.def || status=1; \
	$(PYTHON) flow/check_spares.py $(FAST_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-shift NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) scan-shift NETLIST=$(ECO_RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) scan-shift NETLIST=$(METAL_LAYOUT)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) scan-shift NETLIST=$(COMPACT_RESULTS)/6_final.v CHAINS=$(COMPACT_RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) scan-shift NETLIST=$(FAST_RESULTS)/6_final.v CHAINS=$(FAST_RESULTS)/scan_chains.txt || status=1; \
	$(MAKE) check-eco check-eco-bad fourstate bench-four-state reset-bench reset-bench-bad reset-bench-bad-short reset-bench-bad-ports || status=1; \
	$(MAKE) metal-route-test check-design-metal || status=1; \
	$(MAKE) power-breakdown equivalence-release equivalence-release-bad || status=1; \
	$(MAKE) hold-breakdown HOLD_POWER=build/signoff/ittiri_cfr/power/instances.tsv || status=1; \
	$(MAKE) hold-breakdown HOLD_DATABASE=$(COMPACT_RESULTS)/6_final.odb HOLD_POWER=build/signoff/ittiri_cfr_compact/power/instances.tsv \
		HOLD_OUT=build/hold/compact || status=1; \
	$(MAKE) hold-breakdown HOLD_DATABASE=$(FAST_RESULTS)/6_final.odb HOLD_POWER=build/signoff/ittiri_cfr_fast/power/instances.tsv \
		HOLD_OUT=build/hold/fast || status=1; \
	$(MAKE) worst-setup FLOW_CONFIG=flow/fast.mk HOLD_DATABASE=$(FAST_RESULTS)/6_final.odb WORST_SETUP_SPEF=build/signoff/ittiri_cfr_fast/parasitics/SS.spef \
		HOLD_OUT=build/hold/fast || status=1; \
	$(MAKE) clock-spread clock-spread-bad || status=1; \
	$(MAKE) drc-seeds drc-windows || status=1; \
	if test $$status -ne 0; then echo "make signoff: a step above failed"; fi; \
	exit $$status

# The release bars on each configuration, one run at a time. Three whole runs side by side ran out of the
# machine's 47 GB at release 1.2, so they run in turn, and the memory in use is sampled every 10 s so that
# each run's peak stands in its folder.
RELEASE_CONFIGS ?= ittiri_cfr ittiri_cfr_eco ittiri_cfr_metal ittiri_cfr_compact ittiri_cfr_fast

signoff-release:
	mkdir -p build/signoff_release
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
		memory=build/signoff_release/$$config.memory; \
		( while sleep 10; do free -m | awk '/^Mem:/ {print $$3}'; done ) > $$memory & sampler=$$!; \
		signoff run signoff/$$config.toml --release --out build/signoff_release/$$config -j $(NUM_CORES) || status=1; \
		kill $$sampler; \
		echo "$$config: peak memory in use $$(sort -n $$memory | tail -1) MB"; \
	done; \
	exit $$status

# The hand-off's IR-drop report and maps are the sign-off run's, at the workload's power
views-signoff-ir:
	for revision in base:ittiri_cfr eco:ittiri_cfr_eco metal:ittiri_cfr_metal compact:ittiri_cfr_compact fast:ittiri_cfr_fast; do \
		view=build/views/$${revision%%:*}/ir/signoff; run=build/signoff/$${revision#*:}; \
		mkdir -p $$view; \
		for net in VDD VSS; do \
			cp $$run/ir/$$net.voltage.csv $$run/ir/$$net.log $$view/ || exit 1; \
			$(PYTHON) flow/views/ir_map.py --net $$net --voltages $$view/$$net.voltage.csv \
				--sources build/views/$${revision%%:*}/ir/$$net.vsrc --lef build/views/$${revision%%:*}/lef/ittiri_cfr.lef \
				--png $$view/$$net.png > $$view/$$net.map.log || { cat $$view/$$net.map.log; exit 1; }; \
			cat $$view/$$net.map.log; \
		done; \
	done

# The ECO revision's configuration reads, with the shared parts it includes
.PHONY: validate-eco

validate-eco:
	signoff validate signoff/ittiri_cfr_eco.toml

.PHONY: validate-metal validate-compact

validate-metal:
	signoff validate signoff/ittiri_cfr_metal.toml

validate-compact:
	signoff validate signoff/ittiri_cfr_compact.toml

# Proofs that the surviving mutants 4 and 30 change no output, and their failure on a mutated bit or
# sample width that does reach an output
.PHONY: proofs proofs-bad

proofs:
	$(PYTHON) tb/proofs/equivalent_mutants.py all

proofs-bad:
	! $(PYTHON) tb/proofs/equivalent_mutants.py rounding --bit 13
	! $(PYTHON) tb/proofs/equivalent_mutants.py limit --sample-width 16
	@echo "both proofs failed on their bad inputs, as they must"

# Supply feed points of the sign-off configurations, generated from the flow's settings
SUPPLY_SOURCES = $(PYTHON) flow/supply_sources.py --config flow/config.mk
SUPPLY_SOURCES_COMPACT = $(PYTHON) flow/supply_sources.py --config flow/compact.mk

.PHONY: supply-sources check-supply-sources check-supply-sources-bad views-signoff-ir

supply-sources:
	$(SUPPLY_SOURCES) --output signoff/ittiri_cfr.supply.toml
	$(SUPPLY_SOURCES_COMPACT) --output signoff/ittiri_cfr_compact.supply.toml

check-supply-sources:
	$(SUPPLY_SOURCES) --output signoff/ittiri_cfr.supply.toml --check
	$(SUPPLY_SOURCES_COMPACT) --output signoff/ittiri_cfr_compact.supply.toml --check

# A file with one point moved must be refused
check-supply-sources-bad:
	! $(SUPPLY_SOURCES) --output tests/cases/supply/stale.toml --check
	@echo "the feed-point check refused tests/cases/supply/stale.toml, as it must"

# Compact derivative: revision 2 from the RTL through the whole flow, in its own outline (flow/compact.mk) and
# build folder. compact-TARGET runs any flow target on it, such as compact-timing-place or compact-congestion.
COMPACT_BUILD ?= build/compact
COMPACT_RESULTS = $(abspath $(COMPACT_BUILD))/orfs/results/asap7/ittiri_cfr/compact
COMPACT = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) DESIGN_JSON=design_compact.json FLOW_CONFIG=flow/compact.mk \
	FLOW_VARIANT=compact SIGNOFF_CONFIG=signoff/ittiri_cfr_compact.toml

.PHONY: compact design-compact check-design-compact ci-layouts

compact:
	$(COMPACT) final gds check-floorplan

compact-%: FORCE
	$(COMPACT) $*

# The derivative's design file is the metal revision's with the derivative's flow settings
design-compact:
	$(PYTHON) -c "import json; d = json.load(open('design_metal.json')); d['flow']['config'] = 'flow/compact.mk'; \
		open('design_compact.json', 'w').write(json.dumps(d, indent=1) + '\n')"

check-design-compact:
	$(PYTHON) -c "import json, sys; d = json.load(open('design_metal.json')); d['flow']['config'] = 'flow/compact.mk'; \
		sys.exit(0 if json.dumps(d, indent=1) + '\n' == open('design_compact.json').read() else 'design_compact.json is stale: make design-compact')"

# Fast speed grade: revision 2 at 833.3 ps from the RTL through the whole flow, in the base's outline with its
# pins, M7 bands and feed points (flow/fast.mk), in its own build folder. fast-TARGET runs any flow target on it.
FAST_BUILD ?= build/fast
FAST_RESULTS = $(abspath $(FAST_BUILD))/orfs/results/asap7/ittiri_cfr/fast
FAST = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) DESIGN_JSON=design_fast.json FLOW_CONFIG=flow/fast.mk \
	FLOW_VARIANT=fast SIGNOFF_CONFIG=signoff/ittiri_cfr_fast.toml

.PHONY: fast design-fast check-design-fast validate-fast

fast:
	$(FAST) final gds check-floorplan

fast-%: FORCE
	$(FAST) $*

# The grade's design file is the metal revision's with the grade's flow settings and clk period
DESIGN_FAST = import json; d = json.load(open('design_metal.json')); d['flow']['config'] = 'flow/fast.mk'; \
	d['clocks'][0].update(period_ns=0.8333, target_ns=0.8333); text = json.dumps(d, indent=1) + '\n'

design-fast:
	$(PYTHON) -c "$(DESIGN_FAST); open('design_fast.json', 'w').write(text)"

check-design-fast:
	$(PYTHON) -c "import sys; $(DESIGN_FAST); sys.exit(0 if text == open('design_fast.json').read() else 'design_fast.json is stale: make design-fast')"

validate-fast:
	signoff validate signoff/ittiri_cfr_fast.toml

# The grade's abstract must equal the base's as the top sees it (footprint, pins, M7 bands), and the check
# must fail on the compact derivative's, whose outline, pins and bands differ
.PHONY: check-fast-lef check-fast-lef-bad

check-fast-lef:
	$(PYTHON) flow/views/compare_lef.py --lef build/views/base/lef/ittiri_cfr.lef build/views/fast/lef/ittiri_cfr.lef \
		--def $(RESULTS)/2_floorplan.def $(FAST_RESULTS)/2_floorplan.def

# The signal pins that the base and the grade, and the derivative in its outline, take for their floorplans,
# from the hand-off pin files, and the checks that the committed copies are still the layouts' own
BASE_PINS = { echo "\# Signal pins of the base revision, from build/views/base/pins/ittiri_cfr_pins.csv by make base-pins"; \
	grep -v ',none,' build/views/base/pins/ittiri_cfr_pins.csv; }
COMPACT_PINS = { echo "\# Signal pins of the compact derivative, from build/views/compact/pins/ittiri_cfr_pins.csv by make compact-pins"; \
	grep -v ',none,' build/views/compact/pins/ittiri_cfr_pins.csv; }

.PHONY: base-pins check-base-pins compact-pins check-compact-pins

base-pins:
	$(BASE_PINS) > flow/base_pins.csv

check-base-pins:
	$(BASE_PINS) | cmp - flow/base_pins.csv \
		|| { echo "flow/base_pins.csv is not the base's pin file: make base-pins"; exit 1; }

compact-pins:
	$(COMPACT_PINS) > flow/compact_pins.csv

check-compact-pins:
	$(COMPACT_PINS) | cmp - flow/compact_pins.csv \
		|| { echo "flow/compact_pins.csv is not the derivative's pin file: make compact-pins"; exit 1; }

check-fast-lef-bad:
	mkdir -p build/views
	! $(PYTHON) flow/views/compare_lef.py --lef build/views/base/lef/ittiri_cfr.lef build/views/compact/lef/ittiri_cfr.lef \
		--def $(RESULTS)/2_floorplan.def $(COMPACT_RESULTS)/2_floorplan.def > build/views/compare_lef_bad.log
	grep -q "^FAIL footprint" build/views/compare_lef_bad.log && grep -q "^FAIL pins" build/views/compare_lef_bad.log \
		&& grep -q "^FAIL M7 bands" build/views/compare_lef_bad.log
	@echo "the abstract comparison failed on the compact derivative's abstract, as it must"

# Revisions beside the base: the ECO and the hand-off views
-include eco/eco.mk
-include flow/views.mk
-include flow/picture.mk
-include flow/power.mk
-include flow/hold.mk
METAL_BUILD ?= build/metal_test
-include eco/metal/route.mk
-include eco/metal/metal.mk
-include tb/reset.mk
