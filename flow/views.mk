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

# Views of one revision: $(call write_views,REVISION,DATABASE,GDS,FUNC_SDC[,CONFIGURATION,SUPPLY]), the base
# revision's sign-off configuration and feed points unless given
define write_views
REVISION=$(1) DATABASE=$(2) GDS=$(3) OUT=$(VIEWS)/$(1) FUNC_SDC="$(4)" SHIFT_SDC="$(VIEWS_SHIFT_SDC)" \
	CONFIGURATION=$(if $(5),$(5),signoff/ittiri_cfr.toml) SUPPLY=$(if $(6),$(6),signoff/ittiri_cfr.supply.toml) \
	LAYOUT_EXE=$(LAYOUT_EXE) PYTHON=$(PYTHON) THREADS=$(VIEWS_THREADS) flow/views/write_views.sh
endef

.PHONY: views views-base views-eco views-metal views-compact views-bad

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
