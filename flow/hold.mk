# Hold buffers of a final layout by endpoint class, with their power from the sign-off run of the same layout

HOLD_DATABASE ?= $(RESULTS)/6_final.odb
# Set empty for a table of counts alone
HOLD_POWER ?= build/signoff/ittiri_cfr/power/instances.tsv
HOLD_OUT ?= build/hold
HOLD_THREADS ?= 4

.PHONY: hold-breakdown hold-breakdown-bad

# The database and the power report are read as they are and are not prerequisites, so that the table
# never starts the flow.
hold-breakdown:
	mkdir -p $(HOLD_OUT)
	LAYOUT_ODB=$(HOLD_DATABASE) REPORT_DIR=$(HOLD_OUT) \
		$(LAYOUT_EXE) -exit -threads $(HOLD_THREADS) flow/hold_buffers.tcl > $(HOLD_OUT)/hold_buffers.log 2>&1 \
		|| { tail -5 $(HOLD_OUT)/hold_buffers.log; exit 1; }
	$(PYTHON) flow/hold_buffers.py $(HOLD_OUT)/hold_buffers.tsv $(if $(HOLD_POWER),--power $(HOLD_POWER)) \
		--label "Hold buffers of $(HOLD_DATABASE)" --out $(HOLD_OUT)/hold_breakdown.rst

# Bad inputs: a missing database, and the globally placed one, which is from before hold repair
HOLD_BAD = $(HOLD_OUT)/bad
HOLD_BAD_PLACED = $(RESULTS)/3_3_place_gp.odb

hold-breakdown-bad:
	@test -f $(HOLD_BAD_PLACED) || { echo "hold-breakdown-bad: $(HOLD_BAD_PLACED) is missing, run make global-place"; exit 1; }
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	! LAYOUT_ODB=$(abspath $(HOLD_BAD))/missing.odb REPORT_DIR=$(HOLD_BAD) \
		$(LAYOUT_EXE) -exit -threads $(HOLD_THREADS) flow/hold_buffers.tcl > $(HOLD_BAD)/missing.log 2>&1
	grep "hold_buffers: .*missing.odb is missing" $(HOLD_BAD)/missing.log
	! LAYOUT_ODB=$(HOLD_BAD_PLACED) REPORT_DIR=$(HOLD_BAD) \
		$(LAYOUT_EXE) -exit -threads $(HOLD_THREADS) flow/hold_buffers.tcl > $(HOLD_BAD)/placed.log 2>&1
	grep "hold_buffers: .*has no hold buffers" $(HOLD_BAD)/placed.log
	! $(PYTHON) flow/hold_buffers.py $(HOLD_BAD)/hold_buffers.tsv > $(HOLD_BAD)/listing.log 2>&1
	grep "hold_buffers: .*hold_buffers.tsv is missing" $(HOLD_BAD)/listing.log
	@echo "the hold breakdown failed on a missing database, a database without hold buffers and a missing listing, as it must"

# The ten worst setup endpoints at SS with their start points, on the sign-off run's SS wires
WORST_SETUP_SPEF ?= build/signoff/ittiri_cfr/parasitics/SS.spef

.PHONY: worst-setup

worst-setup:
	@test -f $(WORST_SETUP_SPEF) || { echo "worst-setup: $(WORST_SETUP_SPEF) is missing"; exit 1; }
	mkdir -p $(HOLD_OUT)
	LAYOUT_ODB=$(HOLD_DATABASE) SPEF=$(WORST_SETUP_SPEF) SDC_FILE=constraints/func.sdc REPORT=$(HOLD_OUT)/worst_setup.rpt \
		$(LAYOUT_EXE) -exit -threads $(HOLD_THREADS) flow/worst_setup.tcl > $(HOLD_OUT)/worst_setup.log 2>&1 \
		|| { tail -5 $(HOLD_OUT)/worst_setup.log; exit 1; }
	sed -n '1,/^$$/d; /^Endpoint/,/^$$/p' $(HOLD_OUT)/worst_setup.rpt | head -13
	grep -E "^Startpoint" $(HOLD_OUT)/worst_setup.rpt | head -10
