# Metal revision: the revision 2 RTL synthesized, the patch mapped onto the base layout's spare cells, the
# changed nets and branches routed on M2 to M4 with every other wire held, and its GDS, database and timing

METAL_REVISION_BUILD ?= build/metal
METAL_DESIGN_JSON = design_metal.json
METAL_DEFINES = CFR_REVISION=2
METAL_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN_JSON)'))['files']))" 2>/dev/null)
METAL_STAMPS = $(METAL_REVISION_BUILD)/stamps
METAL_MAP = $(METAL_REVISION_BUILD)/map
METAL_LAYOUT_WORK = $(abspath $(METAL_REVISION_BUILD))/orfs
METAL_LAYOUT = $(METAL_LAYOUT_WORK)/results/asap7/ittiri_cfr/metal
METAL_REPORTS = $(METAL_REVISION_BUILD)/reports
# The cells of a spare cluster, and the plain flop that the patch's register is synthesized to
METAL_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
	XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R \
	DFFHQNx1_ASAP7_75t_R
METAL_PATCH_FILES = rtl/cfr_pkg.sv rtl/cfr_clip_status.sv eco/metal/clip_status_patch.sv
# A register whose every copy runs above M4 may be tapped all the same. With METAL_UPPER_TAPS = branch its
# net keeps all its wiring and gains a branch on M1 to M4 from the new pins to one of its own pins, so M5 to
# M7 and V4 to V6 stay the base's. With reroute the net is routed again on M2 to M4 and loses its M5 and V4
# wiring, and with none the mapping fails on such a register.
METAL_UPPER_TAPS ?= branch
METAL_MAP_ARGS = --upper-taps $(METAL_UPPER_TAPS)
METAL_ROUTE_MAX_LAYER = $(METAL_MAX_LAYER)
ifeq ($(METAL_UPPER_TAPS),reroute)
METAL_LAYERS_ALLOWED = M1 M2 M3 M4 M5 V1 V2 V3 V4
else
METAL_LAYERS_ALLOWED = $(METAL_ALLOWED)
endif

.PHONY: metal-synth metal-patch metal-map metal-eco metal-timing-final metal-patch-timing check-design-metal design-metal

# The metal revision's design file is design.json with the revision set
design-metal:
	$(PYTHON) -c "import json; d = json.load(open('design.json')); d['defines'] = {'CFR_REVISION': '2'}; \
		open('$(METAL_DESIGN_JSON)', 'w').write(json.dumps(d, indent=1) + '\n')"

check-design-metal:
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); d['defines'] = {'CFR_REVISION': '2'}; \
		sys.exit(0 if json.dumps(d, indent=1) + '\n' == open('$(METAL_DESIGN_JSON)').read() else 'design_metal.json is stale: make design-metal')"

$(METAL_STAMPS)/synth: FORCE
	$(call stamp,$(METAL_DEFINES),$(METAL_DESIGN_JSON) $(METAL_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(METAL_STAMPS)/patch: FORCE
	$(call stamp,$(METAL_SPARE_CELLS),$(METAL_PATCH_FILES) eco/metal/patch.sdc tools/synth.tcl tools/tools.mk)

$(METAL_STAMPS)/map: $(METAL_STAMPS)/patch $(STAMPS)/final FORCE
	$(call stamp,$(METAL_UPPER_TAPS),$(METAL_STAMPS)/patch $(STAMPS)/final eco/metal/map_patch.py eco/metal/apply_patch.tcl \
		eco/metal/route_patch.tcl eco/metal/splice_def.py eco/metal/patched_db.tcl)

# The whole revision 2 design, the reference of its equivalence checks
metal-synth: $(METAL_REVISION_BUILD)/synth/ittiri_cfr.v

$(METAL_REVISION_BUILD)/synth/ittiri_cfr.v: $(METAL_STAMPS)/synth
	rm -rf $(METAL_REVISION_BUILD)/synth.new && mkdir -p $(METAL_REVISION_BUILD)/synth.new
	SYNTH_DEFINES="$(METAL_DEFINES)" $(call synthesize,$(METAL_REVISION_BUILD)/synth.new,constraints/func.sdc,$(METAL_RTL_FILES))
	rm -rf $(METAL_REVISION_BUILD)/synth && mv $(METAL_REVISION_BUILD)/synth.new $(METAL_REVISION_BUILD)/synth

# The flag's logic alone, in the spare cells' kinds
metal-patch: $(METAL_REVISION_BUILD)/patch/clip_status_patch.v

$(METAL_REVISION_BUILD)/patch/clip_status_patch.v: $(METAL_STAMPS)/patch
	rm -rf $(METAL_REVISION_BUILD)/patch && mkdir -p $(METAL_REVISION_BUILD)/patch
	SYNTH_TOP=clip_status_patch SYNTH_DEFINES="$(METAL_DEFINES)" SYNTH_CELLS="$(METAL_SPARE_CELLS)" \
		$(call synthesize,$(METAL_REVISION_BUILD)/patch,eco/metal/patch.sdc,$(METAL_PATCH_FILES))
	cat $(METAL_REVISION_BUILD)/patch/cells.rpt

# Spares, taps and ties for the patch, and the edits
metal-map: $(METAL_MAP)/edits.tcl

$(METAL_MAP)/edits.tcl: $(METAL_STAMPS)/map $(METAL_REVISION_BUILD)/patch/clip_status_patch.v $(RESULTS)/6_final.def
	mkdir -p $(METAL_MAP)
	$(PYTHON) eco/metal/map_patch.py --patch $(METAL_REVISION_BUILD)/patch/clip_status_patch.v --def $(RESULTS)/6_final.def \
		--lef $(filter %_1x_220121a.lef,$(METAL_LEFS)) --tcl $@.new --nets $(METAL_MAP)/changed_nets.txt \
		--report $(METAL_MAP)/spares.txt --branches $(METAL_MAP)/branch_nets.txt $(METAL_MAP_ARGS)
	mv $@.new $@

# Edited base, routed changes, patched DEF in the flow's folder layout, GDS and database
$(METAL_MAP)/edited.def: $(METAL_MAP)/edits.tcl
	BASE_ODB=$(RESULTS)/6_final.odb EDITS=$< CHANGED_NETS=$(METAL_MAP)/changed_nets.txt EDITED_DEF=$@ \
		ROUTE_NETS=$(METAL_MAP)/route_nets.txt BRANCH_NETS=$(METAL_MAP)/branch_nets.txt BRANCHES=$(METAL_MAP)/branches.txt \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/apply_patch.tcl > $(METAL_MAP)/apply_patch.log 2>&1 \
		|| { tail -20 $(METAL_MAP)/apply_patch.log; rm -f $@; exit 1; }
	grep -E '^changed nets' $(METAL_MAP)/apply_patch.log

# The edits must fail where a listed branch net gains no pin (the clock net)
.PHONY: metal-branch-bad

metal-branch-bad: $(METAL_MAP)/edits.tcl
	mkdir -p $(METAL_MAP)/branch_bad
	echo clk > $(METAL_MAP)/branch_bad/branch_nets.txt
	! BASE_ODB=$(RESULTS)/6_final.odb EDITS=$< CHANGED_NETS=$(METAL_MAP)/changed_nets.txt \
		EDITED_DEF=$(METAL_MAP)/branch_bad/edited.def ROUTE_NETS=$(METAL_MAP)/branch_bad/route_nets.txt \
		BRANCH_NETS=$(METAL_MAP)/branch_bad/branch_nets.txt BRANCHES=$(METAL_MAP)/branch_bad/branches.txt \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/apply_patch.tcl > $(METAL_MAP)/branch_bad/apply_patch.log 2>&1
	grep '^ERROR: branch net clk lost 0 pins and gained 0' $(METAL_MAP)/branch_bad/apply_patch.log
	test ! -e $(METAL_MAP)/branch_bad/edited.def
	@echo "the edits refused a branch net that gains no pin, as it must"

# The mapping must refuse a branch on a net that also loses a pin: the read data register's input net,
# given an M5 segment in a copy of the base DEF
.PHONY: metal-map-branch-bad

metal-map-branch-bad: $(METAL_REVISION_BUILD)/patch/clip_status_patch.v $(RESULTS)/6_final.def
	mkdir -p $(METAL_MAP)/map_bad
	net=$$(grep -F '( u_regs.mailbox_read_data\[13\]$$_DFFE_PP_ D )' $(RESULTS)/6_final.def | awk '$$1 == "-" {print $$2}'); \
	test -n "$$net" && awk -v net="$$net" '$$1 == "-" && $$2 == net {inside = 1} \
		inside && / ;$$/ {sub(/ ;$$/, " NEW M5 ( 0 0 ) ( * 100 ) ;"); inside = 0} {print}' \
		$(RESULTS)/6_final.def > $(METAL_MAP)/map_bad/upper.def
	! cmp -s $(RESULTS)/6_final.def $(METAL_MAP)/map_bad/upper.def
	! $(PYTHON) eco/metal/map_patch.py --patch $(METAL_REVISION_BUILD)/patch/clip_status_patch.v \
		--def $(METAL_MAP)/map_bad/upper.def --lef $(filter %_1x_220121a.lef,$(METAL_LEFS)) --tcl $(METAL_MAP)/map_bad/edits.tcl \
		--nets $(METAL_MAP)/map_bad/changed_nets.txt --report $(METAL_MAP)/map_bad/spares.txt \
		--branches $(METAL_MAP)/map_bad/branch_nets.txt --upper-taps branch 2> $(METAL_MAP)/map_bad/error.txt
	cat $(METAL_MAP)/map_bad/error.txt
	grep -q 'loses a pin, so it cannot keep its wiring' $(METAL_MAP)/map_bad/error.txt
	@echo "the mapping refused a branch on a net that loses a pin, as it must"

$(METAL_MAP)/routed.def: $(METAL_MAP)/edited.def
	rm -f $@
	LEF_FILES="$(METAL_LEFS)" EDITED_DEF=$< NET_LIST=$(METAL_MAP)/route_nets.txt MIN_LAYER=$(METAL_MIN_LAYER) \
		MAX_LAYER=$(METAL_ROUTE_MAX_LAYER) THREADS=$(NUM_CORES) OUTPUT_DEF=$@ REPORT_DIR=$(METAL_MAP) \
		GUIDE_MARGIN=$(METAL_GUIDE_MARGIN) BRANCHES=$(METAL_MAP)/branches.txt \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/route_patch.tcl > $(METAL_MAP)/route_patch.log 2>&1 \
		|| { tail -30 $(METAL_MAP)/route_patch.log; rm -f $@; exit 1; }
	grep -E '^(changed nets|branch|held nets|guides|router violations|wiring faults)' $(METAL_MAP)/route_patch.log

$(METAL_LAYOUT)/6_final.def: $(METAL_MAP)/routed.def
	mkdir -p $(@D)
	$(METAL_PYTHON)/splice_def.py --edited $(METAL_MAP)/edited.def --routed $< --nets $(METAL_MAP)/route_nets.txt \
		--branches $(METAL_MAP)/branches.txt --output $@.new
	$(METAL_PYTHON)/check_layers.py $(RESULTS)/6_final.def $@.new --lef $(METAL_TECH_LEF) --allow $(METAL_LAYERS_ALLOWED) \
		--nets $(METAL_MAP)/changed_nets.txt > $(METAL_MAP)/layers.txt || { cat $(METAL_MAP)/layers.txt; exit 1; }
	cat $(METAL_MAP)/layers.txt
	mv $@.new $@

$(METAL_LAYOUT)/6_final.gds: $(METAL_LAYOUT)/6_final.def
	mkdir -p $(METAL_LAYOUT_WORK)/logs/asap7/ittiri_cfr/metal
	$(ORFS) WORK_HOME=$(METAL_LAYOUT_WORK) FLOW_VARIANT=metal do-gds > $(METAL_MAP)/gds.log 2>&1 || { tail -20 $(METAL_MAP)/gds.log; exit 1; }
	awk '{print $$1}' $(METAL_MAP)/route_nets.txt $(METAL_MAP)/branches.txt > $(METAL_MAP)/via_nets.txt
	$(METAL_KLAYOUT_PYTHON) eco/metal/check_gds_vias.py --gds $@ --def $< --nets $(METAL_MAP)/via_nets.txt \
		--lef $(METAL_TECH_LEF) --lyt $(METAL_PLATFORM)/KLayout/asap7.lyt

$(METAL_LAYOUT)/6_final.odb: $(METAL_LAYOUT)/6_final.def eco/metal/patched_db.tcl
	LEF_FILES="$(METAL_LEFS)" PATCHED_DEF=$< THREADS=$(NUM_CORES) OUTPUT_ODB=$@ REPORT_DIR=$(METAL_MAP) \
		$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/patched_db.tcl > $(METAL_MAP)/patched_db.log 2>&1 \
		|| { tail -20 $(METAL_MAP)/patched_db.log; rm -f $@; exit 1; }
	grep -E '^(wiring faults|rule violations)' $(METAL_MAP)/patched_db.log

# Timing of the metal revision at every corner, and its netlist for the scan shift
metal-timing-final: $(METAL_REPORTS)/final/summary_slow.rpt

$(METAL_REPORTS)/final/summary_slow.rpt: $(METAL_LAYOUT)/6_final.odb
	$(call report_layout_at,$<,extracted)
	LAYOUT_ODB=$< OUTPUT_NETLIST=$(METAL_LAYOUT)/6_final.v $(LAYOUT_EXE) -exit eco/metal/write_netlist.tcl \
		> $(METAL_MAP)/netlist.log 2>&1 || { tail -5 $(METAL_MAP)/netlist.log; exit 1; }

# The new paths at SS and FF
METAL_FLAG_REGISTER = $$(awk '/clipped/ {print $$3}' $(METAL_MAP)/spares.txt)

metal-patch-timing: $(METAL_REPORTS)/final/summary_slow.rpt
	mkdir -p $(METAL_REPORTS)/patch
	for corner in slow fast; do \
		LAYOUT_ODB=$(METAL_LAYOUT)/6_final.odb CORNER=$$corner PARASITICS=extracted REPORT_DIR=$(METAL_REPORTS)/patch \
			SDC_FILE=constraints/func.sdc CLOCK_ESTIMATE_LAYERS="$(CLOCK_ESTIMATE_LAYERS)" \
			FLAG_REGISTER=$(METAL_FLAG_REGISTER) \
			$(LAYOUT_EXE) -exit -threads $(NUM_CORES) eco/metal/report_patch.tcl > $(METAL_REPORTS)/patch/$$corner.log 2>&1 \
			|| { tail -20 $(METAL_REPORTS)/patch/$$corner.log; exit 1; }; \
		grep -E "^ *-?[0-9.]+ +slack" $(METAL_REPORTS)/patch/patch_paths_$$corner.rpt | sed "s/^/$$corner: /"; \
	done

metal-eco: metal-synth $(METAL_LAYOUT)/6_final.gds metal-timing-final metal-patch-timing
