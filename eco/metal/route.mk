# Metal-only change: the changed nets routed with every other wire held, and a test of the whole chain

METAL_BUILD ?= build/metal
METAL_BASE_DEF ?= $(RESULTS)/6_final.def
METAL_SYNTH ?= $(BUILD)/synth/ittiri_cfr.v
METAL_MIN_LAYER ?= M2
METAL_MAX_LAYER ?= M4
METAL_ALLOWED = M1 M2 M3 M4 V1 V2 V3
METAL_HELD = M5 M6 M7 V4 V5 V6
metal_comma := ,
metal_space := $(subst ,, )
METAL_HELD_TOML = $(subst $(metal_space),$(metal_comma)$(metal_space),$(patsubst %,"%",$(METAL_HELD)))
METAL_GUIDE_MARGIN ?= 2
METAL_TEST_NETS ?= 25

METAL_WORK = $(abspath $(METAL_BUILD))/orfs
METAL_RESULTS = $(METAL_WORK)/results/asap7/ittiri_cfr/metal
METAL_TEST = $(abspath $(METAL_BUILD))/test
METAL_PLATFORM = $(FLOW_HOME)/platforms/asap7
METAL_TECH_LEF = $(METAL_PLATFORM)/lef/asap7_tech_1x_201209.lef
# The flow's order: technology, RVT cells, SRAMs, then the other thresholds
METAL_LEFS = $(METAL_TECH_LEF) $(METAL_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(METAL_PLATFORM)/lef/fakeram_256x64.lef $(METAL_PLATFORM)/lef/fakeram7_256x32.lef \
	$(METAL_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(METAL_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
METAL_PYTHON = $(PYTHON) eco/metal
METAL_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: metal-route-test metal-splice-bad metal-check-layers metal-check-layers-bad metal-route-bad metal-route-branch-bad \
	metal-patched-db-bad metal-gds-vias metal-gds-vias-bad metal-timing metal-frozen

metal-route-test: metal-splice-bad metal-check-layers metal-check-layers-bad metal-route-bad metal-route-branch-bad \
	metal-branch-bad metal-map-branch-bad metal-patched-db-bad metal-gds-vias metal-gds-vias-bad metal-timing metal-frozen

# Test nets: short signal nets of the register file and the clipper, drawn by the hash of their names,
# with their wiring removed
$(METAL_TEST)/edited.def: $(METAL_BASE_DEF) eco/metal/cut_test_nets.py eco/metal/def_nets.py
	mkdir -p $(@D)
	$(METAL_PYTHON)/cut_test_nets.py --def $(METAL_BASE_DEF) --lef $(METAL_TECH_LEF) --prefix u_regs --prefix u_clipper \
		--count $(METAL_TEST_NETS) --nets $(METAL_TEST)/nets.txt --output $@.new --blocked-output $(METAL_TEST)/blocked.def
	mv $@.new $@

# Routing session and splice
$(METAL_TEST)/routed.def: $(METAL_TEST)/edited.def eco/metal/route_patch.tcl
	rm -f $@
	LEF_FILES="$(METAL_LEFS)" EDITED_DEF=$< NET_LIST=$(METAL_TEST)/nets.txt MIN_LAYER=$(METAL_MIN_LAYER) \
		MAX_LAYER=$(METAL_MAX_LAYER) THREADS=$(NUM_CORES) OUTPUT_DEF=$@ REPORT_DIR=$(METAL_TEST) \
		GUIDE_MARGIN=$(METAL_GUIDE_MARGIN) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/route_patch.tcl > $(METAL_TEST)/route_patch.log 2>&1 \
		|| { tail -30 $(METAL_TEST)/route_patch.log; rm -f $@; exit 1; }
	grep -E '^(changed nets|held nets|guides|router violations|wiring faults)' $(METAL_TEST)/route_patch.log

# The routing session must fail where the first test net's pins lie under blockages on M1 to M4
metal-route-bad: $(METAL_TEST)/edited.def eco/metal/route_patch.tcl
	mkdir -p $(METAL_TEST)/blocked
	! LEF_FILES="$(METAL_LEFS)" EDITED_DEF=$(METAL_TEST)/blocked.def NET_LIST=$(METAL_TEST)/nets.txt \
		MIN_LAYER=$(METAL_MIN_LAYER) MAX_LAYER=$(METAL_MAX_LAYER) THREADS=$(NUM_CORES) \
		OUTPUT_DEF=$(METAL_TEST)/blocked/routed.def REPORT_DIR=$(METAL_TEST)/blocked GUIDE_MARGIN=$(METAL_GUIDE_MARGIN) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/route_patch.tcl > $(METAL_TEST)/blocked/route_patch.log 2>&1
	grep -E '^(FAIL|ERROR)' $(METAL_TEST)/blocked/route_patch.log
	test ! -e $(METAL_TEST)/blocked/routed.def
	@echo "the routing session failed on the blocked pins, as it must"

# The routing session must refuse a branch on a net without wiring of its own (the first test net)
metal-route-branch-bad: $(METAL_TEST)/edited.def eco/metal/route_patch.tcl
	mkdir -p $(METAL_TEST)/branch
	echo "$$(head -1 $(METAL_TEST)/nets.txt) metal_branch_0 spare_0_and_0 A" > $(METAL_TEST)/branch/branches.txt
	! LEF_FILES="$(METAL_LEFS)" EDITED_DEF=$< NET_LIST=$(METAL_TEST)/nets.txt MIN_LAYER=$(METAL_MIN_LAYER) \
		MAX_LAYER=$(METAL_MAX_LAYER) THREADS=$(NUM_CORES) OUTPUT_DEF=$(METAL_TEST)/branch/routed.def \
		REPORT_DIR=$(METAL_TEST)/branch GUIDE_MARGIN=$(METAL_GUIDE_MARGIN) BRANCHES=$(METAL_TEST)/branch/branches.txt \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/route_patch.tcl > $(METAL_TEST)/branch/route_patch.log 2>&1
	grep -E '^ERROR: branch net .* is not a wired net' $(METAL_TEST)/branch/route_patch.log
	test ! -e $(METAL_TEST)/branch/routed.def
	@echo "the routing session refused the branch on an unwired net, as it must"

# The patched DEF goes where the flow's layer technology expects a final DEF, or the GDS loses its vias.
$(METAL_RESULTS)/6_final.def: $(METAL_TEST)/routed.def eco/metal/splice_def.py
	mkdir -p $(@D)
	$(METAL_PYTHON)/splice_def.py --edited $(METAL_TEST)/edited.def --routed $< --nets $(METAL_TEST)/nets.txt --output $@.new
	mv $@.new $@

# The splice on the hand-written case, then on faulty copies: a net left unrouted, a point cut short and
# a listed net that neither file has. Each must fail and say why.
METAL_CASES = tests/cases/metal_eco

metal-splice-bad:
	mkdir -p $(METAL_TEST)/splice
	$(METAL_PYTHON)/splice_def.py --edited $(METAL_CASES)/edited.def --routed $(METAL_CASES)/routed.def \
		--nets $(METAL_CASES)/nets.txt --output $(METAL_TEST)/splice/patched.def
	$(METAL_PYTHON)/check_layers.py $(METAL_CASES)/edited.def $(METAL_TEST)/splice/patched.def --lef $(METAL_TECH_LEF) \
		--allow $(METAL_ALLOWED) --nets $(METAL_CASES)/nets.txt
	sed -e '/^    - spare.*load Y/s/USE SIGNAL$$/USE SIGNAL ;/' -e '/+ ROUTED M4/,/VIA12 ;$$/d' $(METAL_CASES)/routed.def \
		> $(METAL_TEST)/splice/unrouted.def
	sed -e 's/NEW M2 ( 261 441 ) ( 585 \* )/NEW M2 ( 261 441 ) ( 585 )/' $(METAL_CASES)/routed.def > $(METAL_TEST)/splice/broken.def
	cp $(METAL_CASES)/routed.def $(METAL_CASES)/nets.txt $(METAL_TEST)/splice/
	{ cat $(METAL_CASES)/nets.txt; echo spare_c; } > $(METAL_TEST)/splice/nets_missing.txt
	for case in "unrouted.def nets.txt left unrouted" "broken.def nets.txt bad point" \
		"routed.def nets_missing.txt spare_c is missing"; do \
		set -- $$case; routed=$$1; nets=$$2; shift 2; \
		status=0; $(METAL_PYTHON)/splice_def.py --edited $(METAL_CASES)/edited.def --routed $(METAL_TEST)/splice/$$routed \
			--nets $(METAL_TEST)/splice/$$nets --output $(METAL_TEST)/splice/bad.def 2> $(METAL_TEST)/splice/error.txt || status=$$?; \
		cat $(METAL_TEST)/splice/error.txt; \
		test $$status -eq 1 && grep -q "$$*" $(METAL_TEST)/splice/error.txt || { echo "missed: $$*"; exit 1; }; \
	done
	@echo "the splice failed on each faulty case, as it must"
	$(MAKE) --no-print-directory metal-splice-branch

# A branch beside a net's own wiring: the hand-written case, whose M5 must stay, then a branch left
# unrouted, a branch on a pin that its net lacks and a net without wiring of its own
METAL_BRANCH_CASE = $(METAL_CASES)/branch
METAL_BRANCH_TEST = $(METAL_TEST)/splice/branch

.PHONY: metal-splice-branch

metal-splice-branch:
	mkdir -p $(METAL_BRANCH_TEST)
	$(METAL_PYTHON)/splice_def.py --edited $(METAL_BRANCH_CASE)/edited.def --routed $(METAL_BRANCH_CASE)/routed.def \
		--nets $(METAL_BRANCH_CASE)/nets.txt --branches $(METAL_BRANCH_CASE)/branches.txt \
		--output $(METAL_BRANCH_TEST)/patched.def
	{ cat $(METAL_BRANCH_CASE)/nets.txt; awk '{print $$1}' $(METAL_BRANCH_CASE)/branches.txt; } > $(METAL_BRANCH_TEST)/changed.txt
	$(METAL_PYTHON)/check_layers.py $(METAL_BRANCH_CASE)/edited.def $(METAL_BRANCH_TEST)/patched.def \
		--lef $(METAL_TECH_LEF) --allow $(METAL_ALLOWED) --nets $(METAL_BRANCH_TEST)/changed.txt
	sed -e '/^    - metal_branch_0/s/USE SIGNAL$$/USE SIGNAL ;/' -e '/+ ROUTED M2 ( 333 585 )/,/VIA12 ;$$/d' \
		$(METAL_BRANCH_CASE)/routed.def > $(METAL_BRANCH_TEST)/unrouted.def
	sed -e 's/^\(    - metal_branch_0 \)( load A )/\1( load Y )/' $(METAL_BRANCH_CASE)/routed.def > $(METAL_BRANCH_TEST)/foreign.def
	sed -e '/^    - upper/s/USE SIGNAL$$/USE SIGNAL ;/' -e '/+ ROUTED M2 ( 585 333 )/,/VIA12 ;$$/d' \
		$(METAL_BRANCH_CASE)/edited.def > $(METAL_BRANCH_TEST)/unwired.def
	cp $(METAL_BRANCH_CASE)/edited.def $(METAL_BRANCH_CASE)/routed.def $(METAL_BRANCH_TEST)/
	for case in "edited.def unrouted.def branch metal_branch_0 is left unrouted" \
		"edited.def foreign.def branch metal_branch_0 joins a pin that upper lacks" \
		"unwired.def routed.def upper has no wiring of its own"; do \
		set -- $$case; edited=$$1; routed=$$2; shift 2; \
		status=0; $(METAL_PYTHON)/splice_def.py --edited $(METAL_BRANCH_TEST)/$$edited --routed $(METAL_BRANCH_TEST)/$$routed \
			--nets $(METAL_BRANCH_CASE)/nets.txt --branches $(METAL_BRANCH_CASE)/branches.txt \
			--output $(METAL_BRANCH_TEST)/bad.def 2> $(METAL_BRANCH_TEST)/error.txt || status=$$?; \
		cat $(METAL_BRANCH_TEST)/error.txt; \
		test $$status -eq 1 && grep -q "$$*" $(METAL_BRANCH_TEST)/error.txt || { echo "missed: $$*"; exit 1; }; \
	done
	@echo "the branch splice failed on each faulty case, as it must"

# Layers: the held ones unchanged, the lower ones changed on the test nets alone
metal-check-layers: $(METAL_RESULTS)/6_final.def
	$(METAL_PYTHON)/check_layers.py $(METAL_BASE_DEF) $< --lef $(METAL_TECH_LEF) --allow $(METAL_ALLOWED) \
		--nets $(METAL_TEST)/nets.txt

# The same check on a copy with one M5 segment moved must fail and name M5
$(METAL_TEST)/bad_m5.def: $(METAL_RESULTS)/6_final.def
	sed -E '0,/^( +NEW M5 \( [0-9]*)[0-35-9] /s//\14 /' $< > $@
	! cmp -s $< $@

metal-check-layers-bad: $(METAL_TEST)/bad_m5.def
	status=0; $(METAL_PYTHON)/check_layers.py $(METAL_BASE_DEF) $(METAL_TEST)/bad_m5.def --lef $(METAL_TECH_LEF) \
		--allow $(METAL_ALLOWED) --nets $(METAL_TEST)/nets.txt > $(METAL_TEST)/bad_m5.txt || status=$$?; \
	cat $(METAL_TEST)/bad_m5.txt; test $$status -eq 1
	grep -q '^FAIL layer M5' $(METAL_TEST)/bad_m5.txt
	@echo "the layer check failed on the moved M5 segment, as it must"

# GDS by the flow's own step, and a cut at every via of the test nets
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	mkdir -p $(METAL_WORK)/logs/asap7/ittiri_cfr/metal
	$(ORFS) WORK_HOME=$(METAL_WORK) FLOW_VARIANT=metal do-gds > $(METAL_TEST)/gds.log 2>&1 || { tail -20 $(METAL_TEST)/gds.log; exit 1; }

metal-gds-vias: $(METAL_RESULTS)/6_final.gds
	$(METAL_KLAYOUT_PYTHON) eco/metal/check_gds_vias.py --gds $< --def $(METAL_RESULTS)/6_final.def \
		--nets $(METAL_TEST)/nets.txt --lef $(METAL_TECH_LEF) --lyt $(METAL_PLATFORM)/KLayout/asap7.lyt

# The base GDS lacks the cuts of the rerouted wires, so the same check must fail on it
metal-gds-vias-bad: $(METAL_RESULTS)/6_final.def
	! $(METAL_KLAYOUT_PYTHON) eco/metal/check_gds_vias.py --gds $(basename $(METAL_BASE_DEF)).gds \
		--def $(METAL_RESULTS)/6_final.def --nets $(METAL_TEST)/nets.txt --lef $(METAL_TECH_LEF) \
		--lyt $(METAL_PLATFORM)/KLayout/asap7.lyt > $(METAL_TEST)/gds_vias_bad.txt
	head -3 $(METAL_TEST)/gds_vias_bad.txt
	@echo "the cut check failed on the base GDS, as it must"

# Database of the patched layout, after a whole-layout check of opens and rules, and its timing
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.def eco/metal/patched_db.tcl
	LEF_FILES="$(METAL_LEFS)" PATCHED_DEF=$< THREADS=$(NUM_CORES) OUTPUT_ODB=$@ REPORT_DIR=$(METAL_TEST) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/patched_db.tcl > $(METAL_TEST)/patched_db.log 2>&1 \
		|| { tail -20 $(METAL_TEST)/patched_db.log; rm -f $@; exit 1; }
	grep -E '^(wiring faults|rule violations)' $(METAL_TEST)/patched_db.log

# The whole-layout check must fail on the copy with the moved M5 segment
metal-patched-db-bad: $(METAL_TEST)/bad_m5.def
	mkdir -p $(METAL_TEST)/bad_db
	! LEF_FILES="$(METAL_LEFS)" PATCHED_DEF=$< THREADS=$(NUM_CORES) OUTPUT_ODB=$(METAL_TEST)/bad_db/bad.odb \
		REPORT_DIR=$(METAL_TEST)/bad_db $(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/patched_db.tcl \
		> $(METAL_TEST)/bad_db/patched_db.log 2>&1
	grep -E '^(wiring faults|rule violations|ERROR)' $(METAL_TEST)/bad_db/patched_db.log
	test ! -e $(METAL_TEST)/bad_db/bad.odb
	@echo "the whole-layout check failed on the moved M5 segment, as it must"

metal-timing: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(METAL_TEST)/timing
	for corner in slow fast; do \
		LAYOUT_ODB=$< CORNER=$$corner PARASITICS=extracted REPORT_DIR=$(METAL_TEST)/timing SDC_FILE=constraints/func.sdc \
			CLOCK_ESTIMATE_LAYERS="$(CLOCK_ESTIMATE_LAYERS)" \
			$(LAYOUT_EXE) -exit -threads $(NUM_CORES) flow/report_layout.tcl > $(METAL_TEST)/timing/timing_$$corner.log 2>&1 \
			|| { tail -20 $(METAL_TEST)/timing/timing_$$corner.log; exit 1; }; \
		if grep "not found" $(METAL_TEST)/timing/timing_$$corner.log; then exit 1; fi; \
		echo "$$corner:"; cat $(METAL_TEST)/timing/summary_$$corner.rpt; \
	done

# Frozen check of the sign-off command against the base layout, from a configuration written here
metal-frozen: $(METAL_RESULTS)/6_final.gds
	{ \
		echo 'include = ["signoff/ittiri_cfr.limits.toml", "signoff/ittiri_cfr.supply.toml", "signoff/ittiri_cfr.common.toml"]'; \
		echo 'name = "ittiri_cfr-metal-test"'; \
		echo 'design = "design.json"'; \
		echo '[files]'; \
		echo 'synth = "$(abspath $(METAL_SYNTH))"'; \
		echo 'def = "$(METAL_RESULTS)/6_final.def"'; \
		echo 'gds = "$(METAL_RESULTS)/6_final.gds"'; \
		echo '[[mode]]'; \
		echo 'name = "func"'; \
		echo 'sdc = ["constraints/func.sdc"]'; \
		echo '[[mode]]'; \
		echo 'name = "shift"'; \
		echo 'sdc = ["constraints/shift.sdc"]'; \
		echo '[frozen]'; \
		echo 'start = "$(abspath $(METAL_BASE_DEF))"'; \
		echo 'keep = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]'; \
		echo 'layers = [$(METAL_HELD_TOML)]'; \
	} > $(METAL_TEST)/metal_test.toml
	signoff validate $(METAL_TEST)/metal_test.toml
	signoff run $(METAL_TEST)/metal_test.toml --only frozen --out $(METAL_TEST)/signoff -j $(NUM_CORES)
