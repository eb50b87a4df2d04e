# Hand-off views of each revision, written from its own database into build/views/REVISION

VIEWS = build/views
VIEWS_THREADS ?= 4

BASE_RESULTS ?= $(RESULTS)
BASE_DATABASE ?= $(BASE_RESULTS)/6_final.odb
BASE_GDS ?= $(BASE_RESULTS)/6_final.gds
BASE_FUNC_SDC ?= constraints/func.sdc

# The ECO revision's results folder is not settled: set ECO_RESULTS, here, on the command line or in
# the ECO's own make include.
ECO_RESULTS ?= $(abspath build/eco)/orfs/results/asap7/ittiri_cfr/eco
ECO_DATABASE ?= $(ECO_RESULTS)/6_final.odb
ECO_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_FUNC_SDC ?= eco/sample_share.sdc constraints/func.sdc

# The metal revision's layout is written by eco/metal/metal.mk.
METAL_VIEW_RESULTS ?= $(abspath build/metal)/orfs/results/asap7/ittiri_cfr/metal

VIEWS_SHIFT_SDC ?= constraints/shift.sdc

# Parasitics are extracted by the sign-off's extractor
VIEWS_EXTRACTOR ?= $(shell command -v openroad)

# Views of one revision: $(call write_views,REVISION,DATABASE,GDS,FUNC_SDC[,CONFIGURATION,SUPPLY]), the base
# revision's sign-off configuration and feed points unless given
define write_views
REVISION=$(1) DATABASE=$(2) GDS=$(3) OUT=$(VIEWS)/$(1) FUNC_SDC="$(4)" SHIFT_SDC="$(VIEWS_SHIFT_SDC)" \
	CONFIGURATION=$(if $(5),$(5),signoff/ittiri_cfr.toml) SUPPLY=$(if $(6),$(6),signoff/ittiri_cfr.supply.toml) \
	LAYOUT_EXE=$(LAYOUT_EXE) EXTRACTOR=$(VIEWS_EXTRACTOR) PYTHON=$(PYTHON) THREADS=$(VIEWS_THREADS) flow/views/write_views.sh
endef

.PHONY: views views-base views-eco views-metal views-compact views-fast views-bad

views-base:
	$(call write_views,base,$(BASE_DATABASE),$(BASE_GDS),$(BASE_FUNC_SDC))

views-eco:
	@test -d $(ECO_RESULTS) || { echo "views-eco: no ECO revision at $(ECO_RESULTS); set ECO_RESULTS to its results folder"; exit 1; }
	$(call write_views,eco,$(ECO_DATABASE),$(ECO_GDS),$(ECO_FUNC_SDC))

views-metal:
	@test -d $(METAL_VIEW_RESULTS) || { echo "views-metal: no metal revision at $(METAL_VIEW_RESULTS)"; exit 1; }
	$(call write_views,metal,$(METAL_VIEW_RESULTS)/6_final.odb,$(METAL_VIEW_RESULTS)/6_final.gds,$(BASE_FUNC_SDC))

# The compact derivative's layout is written by make compact.
COMPACT_VIEW_RESULTS ?= $(abspath build/compact)/orfs/results/asap7/ittiri_cfr/compact

views-compact:
	@test -d $(COMPACT_VIEW_RESULTS) || { echo "views-compact: no compact derivative at $(COMPACT_VIEW_RESULTS)"; exit 1; }
	$(call write_views,compact,$(COMPACT_VIEW_RESULTS)/6_final.odb,$(COMPACT_VIEW_RESULTS)/6_final.gds,$(BASE_FUNC_SDC),signoff/ittiri_cfr_compact.toml,signoff/ittiri_cfr_compact.supply.toml)

# The fast speed grade's layout is written by make fast, and its functional constraints are read at the
# grade's clk period.
FAST_CLK_PERIOD_PS = $(or $(shell sed -n 's/^export CLK_PERIOD_PS = //p' flow/fast.mk 2>/dev/null),$(error flow/fast.mk sets no CLK_PERIOD_PS))

views-fast:
	@test -d $(FAST_RESULTS) || { echo "views-fast: no fast speed grade at $(FAST_RESULTS)"; exit 1; }
	CLK_PERIOD_PS=$(FAST_CLK_PERIOD_PS) $(call write_views,fast,$(FAST_RESULTS)/6_final.odb,$(FAST_RESULTS)/6_final.gds,$(BASE_FUNC_SDC),signoff/ittiri_cfr_fast.toml,signoff/ittiri_cfr.supply.toml)

views: views-base $(if $(wildcard $(ECO_RESULTS)),views-eco)
	@$(if $(wildcard $(ECO_RESULTS)),true,echo "views: no ECO revision at $(ECO_RESULTS), so only the base revision's views were written")

# The checks of the views must fail on bad input: an abstract whose bloated shapes close an M7 band,
# and a fast model that is the slow one. Needs the base revision's views.
views-bad:
	mkdir -p $(VIEWS)/bad
	! VIEW_BLOAT=10 VIEW_DATABASE=$(BASE_DATABASE) VIEW_OUT=$(VIEWS)/bad/ittiri_cfr.lef \
		$(LAYOUT_EXE) -exit -threads $(VIEWS_THREADS) flow/views/abstract.tcl > $(VIEWS)/bad/abstract.log 2>&1
	grep "closes the band" $(VIEWS)/bad/abstract.log
	! $(PYTHON) flow/views/check_models.py ss=$(VIEWS)/base/lib/ittiri_cfr_ss.lib ff=$(VIEWS)/base/lib/ittiri_cfr_ss.lib
	@echo "the abstract and model checks failed on their bad inputs, as they must"

# The hand-off SPEF of each revision against its sign-off run's, after make signoff: the total capacitance
# against each corner's SPEF, and the clk arrivals that clock-sinks reads on each
PARASITICS_REVISIONS ?= base eco metal compact fast
PARASITICS_SIGNOFF ?= build/signoff
PARASITICS_OUT ?= build/parasitics
CHECK_PARASITICS = $(PYTHON) flow/views/check_parasitics.py
PARASITICS_TARGETS = parasitics-base parasitics-eco parasitics-metal parasitics-compact parasitics-fast

.PHONY: check-parasitics check-parasitics-bad $(PARASITICS_TARGETS)

parasitics-base: PARASITICS_CONFIG = ittiri_cfr
parasitics-base: PARASITICS_DATABASE = $(BASE_DATABASE)
parasitics-eco: PARASITICS_CONFIG = ittiri_cfr_eco
parasitics-eco: PARASITICS_DATABASE = $(ECO_DATABASE)
parasitics-metal: PARASITICS_CONFIG = ittiri_cfr_metal
parasitics-metal: PARASITICS_DATABASE = $(METAL_VIEW_RESULTS)/6_final.odb
parasitics-compact: PARASITICS_CONFIG = ittiri_cfr_compact
parasitics-compact: PARASITICS_DATABASE = $(COMPACT_VIEW_RESULTS)/6_final.odb
parasitics-fast: PARASITICS_CONFIG = ittiri_cfr_fast
parasitics-fast: PARASITICS_DATABASE = $(FAST_RESULTS)/6_final.odb
parasitics-fast: PARASITICS_PERIOD = CLK_PERIOD_PS=$(FAST_CLK_PERIOD_PS)

# clock-sinks reads a folder of SS, TT and FF files, so the hand-off's one SPEF is linked under each name.
$(PARASITICS_TARGETS): parasitics-%:
	@for input in $(VIEWS)/$*/spef/ittiri_cfr.spef $(PARASITICS_DATABASE) $(PARASITICS_SIGNOFF)/$(PARASITICS_CONFIG)/parasitics; do \
		test -e $$input || { echo "parasitics-$*: $$input is missing"; exit 1; }; \
	done
	rm -rf $(PARASITICS_OUT)/$* && mkdir -p $(PARASITICS_OUT)/$*/spef
	for corner in SS TT FF; do ln -s $(abspath $(VIEWS)/$*/spef/ittiri_cfr.spef) $(PARASITICS_OUT)/$*/spef/$$corner.spef; done
	$(MAKE) --no-print-directory clock-sinks CLOCK_SINKS_ODB=$(PARASITICS_DATABASE) CLOCK_SINKS_SPEF=$(PARASITICS_OUT)/$*/spef \
		CLOCK_SINKS_OUT=$(PARASITICS_OUT)/$*/views $(PARASITICS_PERIOD)
	$(MAKE) --no-print-directory clock-sinks CLOCK_SINKS_ODB=$(PARASITICS_DATABASE) \
		CLOCK_SINKS_SPEF=$(PARASITICS_SIGNOFF)/$(PARASITICS_CONFIG)/parasitics CLOCK_SINKS_OUT=$(PARASITICS_OUT)/$*/signoff $(PARASITICS_PERIOD)
	$(CHECK_PARASITICS) --revision $* --view-spef $(VIEWS)/$*/spef/ittiri_cfr.spef --signoff $(PARASITICS_SIGNOFF)/$(PARASITICS_CONFIG) \
		--view-sinks $(PARASITICS_OUT)/$*/views --signoff-sinks $(PARASITICS_OUT)/$*/signoff

check-parasitics:
	status=0; \
	for revision in $(PARASITICS_REVISIONS); do \
		$(MAKE) --no-print-directory parasitics-$$revision || status=1; \
	done; \
	exit $$status

# The comparison must fail on bad input: a SPEF with one net's capacitance up by 1% (the first 20 nets of the
# base's sign-off SPEF, against the same without the change), the clk arrivals on the router's own extraction,
# which the views used to write, and a sign-off run that is missing. Needs the base's layout and sign-off run.
PARASITICS_BAD = $(PARASITICS_OUT)/bad

check-parasitics-bad:
	rm -rf $(PARASITICS_BAD) && mkdir -p $(PARASITICS_BAD)/run/parasitics
	awk '/^\*NAME_MAP/ {skip = 1} /^\*D_NET/ {skip = 0; if (++nets > 20) exit} !skip' \
		$(PARASITICS_SIGNOFF)/ittiri_cfr/parasitics/SS.spef > $(PARASITICS_BAD)/run/parasitics/SS.spef
	cp $(PARASITICS_BAD)/run/parasitics/SS.spef $(PARASITICS_BAD)/run/parasitics/TT.spef
	cp $(PARASITICS_BAD)/run/parasitics/SS.spef $(PARASITICS_BAD)/run/parasitics/FF.spef
	awk '/^\*D_NET/ && ++nets == 3 {$$3 *= 1.01; scale = 1} /^\*RES/ {scale = 0} scale && /^[0-9]/ {$$NF *= 1.01} {print}' \
		$(PARASITICS_BAD)/run/parasitics/SS.spef > $(PARASITICS_BAD)/scaled.spef
	$(MAKE) --no-print-directory clock-sinks CLOCK_SINKS_ODB=$(BASE_DATABASE) CLOCK_SINKS_SPEF=$(PARASITICS_SIGNOFF)/ittiri_cfr/parasitics \
		CLOCK_SINKS_OUT=$(PARASITICS_BAD)/signoff
	$(MAKE) --no-print-directory clock-sinks CLOCK_SINKS_ODB=$(BASE_DATABASE) CLOCK_SINKS_SPEF= CLOCK_SINKS_OUT=$(PARASITICS_BAD)/router
	! $(CHECK_PARASITICS) --revision scaled --view-spef $(PARASITICS_BAD)/scaled.spef --signoff $(PARASITICS_BAD)/run \
		--view-sinks $(PARASITICS_BAD)/signoff --signoff-sinks $(PARASITICS_BAD)/signoff > $(PARASITICS_BAD)/scaled.log
	grep "^FAIL scaled total capacitance at SS" $(PARASITICS_BAD)/scaled.log
	grep -q "^PASS scaled clk at SS" $(PARASITICS_BAD)/scaled.log
	! $(CHECK_PARASITICS) --revision router --view-spef $(PARASITICS_BAD)/run/parasitics/SS.spef --signoff $(PARASITICS_BAD)/run \
		--view-sinks $(PARASITICS_BAD)/router --signoff-sinks $(PARASITICS_BAD)/signoff > $(PARASITICS_BAD)/router.log
	grep -q "^PASS router total capacitance at SS" $(PARASITICS_BAD)/router.log
	grep "^FAIL router clk at TT" $(PARASITICS_BAD)/router.log
	! $(CHECK_PARASITICS) --revision missing --view-spef $(PARASITICS_BAD)/scaled.spef --signoff $(PARASITICS_BAD)/no_run \
		--view-sinks $(PARASITICS_BAD)/signoff --signoff-sinks $(PARASITICS_BAD)/signoff > $(PARASITICS_BAD)/missing.log
	grep "^FAIL missing input: .*/no_run/parasitics/SS.spef is missing" $(PARASITICS_BAD)/missing.log
	@echo "the parasitics comparison failed on a net scaled by 1%, on the router's extraction and on a missing sign-off run, as it must"
