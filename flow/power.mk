# Power of the signed-off runs by group, from the sign-off power check's own reports

POWER_RUNS ?= build/signoff/ittiri_cfr build/signoff/ittiri_cfr_eco build/signoff/ittiri_cfr_metal build/signoff/ittiri_cfr_compact
POWER_FAST_RUNS ?= build/signoff/ittiri_cfr_fast
POWER_OUT ?= build/power
POWER_CASES ?= tests/cases/power
# Release 1.1's target for every instance but the SRAMs, on the workload, and the same energy per cycle at
# the fast grade's 1.2 GHz
POWER_STANDARD_CELL_LIMIT ?= 24.5
POWER_FAST_STANDARD_CELL_LIMIT ?= 27.7
POWER_BAD_CASES = $(patsubst $(POWER_CASES)/%/expected_message,%,$(wildcard $(POWER_CASES)/*/expected_message))

.PHONY: power-breakdown power-breakdown-bad

# The sign-off folders are read as they are and are not prerequisites, so that the tables never start the flow
power-breakdown:
	mkdir -p $(POWER_OUT)
	@status=0; for run in $(POWER_RUNS) $(POWER_FAST_RUNS); do \
		name=$$(basename $$run); \
		limit=$(POWER_STANDARD_CELL_LIMIT); \
		case " $(POWER_FAST_RUNS) " in *" $$run "*) limit=$(POWER_FAST_STANDARD_CELL_LIMIT);; esac; \
		$(PYTHON) flow/power_breakdown.py $$run --label "$$name" --out $(POWER_OUT)/$$name.rst \
			--standard-cell-limit $$limit || status=1; \
	done; \
	if test $$status -ne 0; then echo "power-breakdown: a run above could not be broken down"; fi; \
	exit $$status

# The good case must pass, so that each bad case fails on its own defect, which its expected_message names
power-breakdown-bad:
	@test -n "$(POWER_BAD_CASES)" || { echo "power-breakdown-bad: no bad cases in $(POWER_CASES)"; exit 1; }
	mkdir -p $(POWER_OUT)/bad
	$(PYTHON) flow/power_breakdown.py $(POWER_CASES)/good > $(POWER_OUT)/bad/good.rst
	! $(PYTHON) flow/power_breakdown.py $(POWER_CASES)/good --standard-cell-limit 1.0 > $(POWER_OUT)/bad/limit.log 2>&1
	grep -q "over the limit of 1.0 mW" $(POWER_OUT)/bad/limit.log
	@status=0; for case in $(POWER_BAD_CASES); do \
		log=$(POWER_OUT)/bad/$$case.log; \
		if $(PYTHON) flow/power_breakdown.py $(POWER_CASES)/$$case > $$log 2>&1; then \
			echo "$$case: passed, but must fail"; status=1; \
		elif grep -qF -f $(POWER_CASES)/$$case/expected_message $$log; then \
			echo "$$case: failed as it must: $$(tail -1 $$log)"; \
		else \
			echo "$$case: failed for another reason than expected:"; cat $$log; status=1; \
		fi; \
	done; exit $$status
	@echo "the power breakdown failed on each of its $(words $(POWER_BAD_CASES)) bad cases, as it must"

# Standard-cell area by group of the final layouts (the run records' table beside the base)
AREA_DEFS ?= $(RESULTS)/6_final.def $(COMPACT_RESULTS)/6_final.def $(FAST_RESULTS)/6_final.def

.PHONY: area-breakdown area-breakdown-bad

area-breakdown:
	@for def in $(AREA_DEFS); do echo "$$def:"; $(PYTHON) flow/area_breakdown.py $$def || exit 1; done

# A cell that no LEF describes must stop the table
area-breakdown-bad:
	mkdir -p build
	! $(PYTHON) flow/area_breakdown.py tests/cases/area/unknown_cell.def > build/area_breakdown_bad.log 2>&1
	grep -q "NOSUCHCELL_ASAP7_75t_R of u_logic is in no LEF" build/area_breakdown_bad.log
	@echo "the area table failed on tests/cases/area/unknown_cell.def, as it must"
