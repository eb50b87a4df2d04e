# ECO revision, built from the base revision's routed database into a folder of its own

BASE_RESULTS ?= $(RESULTS)
ECO_BUILD = build/eco
ECO_WORK = $(abspath $(ECO_BUILD))/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/ittiri_cfr/eco
ECO_REPORTS = $(ECO_BUILD)/reports
CHECK_ECO = $(PYTHON) eco/check_eco.py
MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_256x32,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: eco eco-before check-eco check-eco-bad

eco: $(ECO_REPORTS)/final/summary_slow.rpt $(ECO_RESULTS)/6_final.gds

# Inputs: the base database, the ECO's scripts and constraints, and the flow settings it reuses
$(ECO_BUILD)/stamps/eco: FORCE
	$(call stamp,$(abspath $(BASE_RESULTS)) $(NUM_CORES),$(BASE_RESULTS)/6_final.odb eco/eco.tcl eco/sample_share.sdc \
		constraints/func.sdc flow/config.mk tools/tools.mk)

$(ECO_BUILD)/stamps/report: $(ECO_BUILD)/stamps/eco FORCE
	$(call stamp,,$(ECO_BUILD)/stamps/eco eco/report.tcl)

# Pins, port cells, repair of the interface's logic, incremental route, fillers and the final views
$(ECO_RESULTS)/6_final.def: $(ECO_BUILD)/stamps/eco
	rm -f $(ECO_RESULTS)/6_final.*
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)/eco
	BASE_ODB=$(abspath $(BASE_RESULTS))/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(abspath $(ECO_REPORTS))/eco \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/eco.tcl > $(ECO_REPORTS)/eco/eco.log 2>&1 \
		|| { tail -30 $(ECO_REPORTS)/eco/eco.log; rm -f $(ECO_RESULTS)/6_final.*; exit 1; }
	cat $(ECO_REPORTS)/eco/changes.rpt

# GDS by the base flow's own step, pointed at the ECO's results
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_WORK)/logs/asap7/ittiri_cfr/eco
	$(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco do-gds

# Timing on extracted wires at both corners, one session each: $(call eco_report,ODB,REPORT_DIR)
define eco_report
mkdir -p $(2)
for corner in fast slow; do \
	LAYOUT_ODB=$(1) CORNER=$$corner REPORT_DIR=$(2) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/report.tcl > $(2)/timing_$$corner.log 2>&1 \
		|| { tail -20 $(2)/timing_$$corner.log; exit 1; }; \
	if grep "not found" $(2)/timing_$$corner.log; then exit 1; fi; \
	echo "$$corner:"; cat $(2)/summary_$$corner.rpt; \
done
endef

$(ECO_REPORTS)/final/summary_slow.rpt: $(ECO_BUILD)/stamps/report $(ECO_RESULTS)/6_final.def
	$(call eco_report,$(ECO_RESULTS)/6_final.odb,$(@D))

# The base revision timed against the ECO's budget, for comparison
eco-before: $(ECO_REPORTS)/base/summary_slow.rpt

$(ECO_REPORTS)/base/summary_slow.rpt: $(ECO_BUILD)/stamps/report
	$(call eco_report,$(abspath $(BASE_RESULTS))/6_final.odb,$(@D))

# Change count, pin order, budget and macros of the ECO against the base revision
check-eco: eco
	$(CHECK_ECO) --base $(BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
		--share eco/sample_share.sdc --config signoff/ittiri_cfr_eco.toml --paths $(ECO_REPORTS)/final/sample_paths_slow.rpt \
		$(MACRO_LEFS)

# The same check on a generated pair of layouts with planted faults must fail, naming each of them,
# and pass on the pair without them
check-eco-bad:
	rm -rf $(ECO_BUILD)/bad && mkdir -p $(ECO_BUILD)/bad
	$(PYTHON) tests/cases/eco_bad/make_case.py --output $(ECO_BUILD)/bad/clean
	$(PYTHON) tests/cases/eco_bad/make_case.py --output $(ECO_BUILD)/bad/faulty --faults
	$(CHECK_ECO) --base $(ECO_BUILD)/bad/clean/base.def --eco $(ECO_BUILD)/bad/clean/eco.def \
		--share $(ECO_BUILD)/bad/clean/share.sdc --config $(ECO_BUILD)/bad/clean/eco.toml \
		--paths $(ECO_BUILD)/bad/clean/paths.rpt --lef $(ECO_BUILD)/bad/clean/macros.lef > $(ECO_BUILD)/bad/clean.txt \
		|| { cat $(ECO_BUILD)/bad/clean.txt; echo "the clean case failed"; exit 1; }
	$(CHECK_ECO) --base $(ECO_BUILD)/bad/faulty/base.def --eco $(ECO_BUILD)/bad/faulty/eco.def \
		--share $(ECO_BUILD)/bad/faulty/share.sdc --config $(ECO_BUILD)/bad/faulty/eco.toml \
		--paths $(ECO_BUILD)/bad/faulty/paths.rpt --lef $(ECO_BUILD)/bad/faulty/macros.lef > $(ECO_BUILD)/bad/faulty.txt; \
		test $$? -eq 1
	cat $(ECO_BUILD)/bad/faulty.txt
	for fault in "cells" "pins south edge" "pins order" "pins pitch" "budget share" "budget mode" "budget paths" \
		"macro u_work_b3.u_macro" "other pins"; do \
		grep -q "^FAIL $$fault" $(ECO_BUILD)/bad/faulty.txt || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the ECO check failed on every planted fault, as it must"
