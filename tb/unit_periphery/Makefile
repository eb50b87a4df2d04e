# Unit testbenches of the periphery: make (all), or make run-NAME
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/periphery
THREADS := 2

BENCHES := tb_wrappers tb_ahb_registers tb_map_checker tb_input_stage tb_output_reorder

MODELS := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tb/models/TIEHIx1_ASAP7_75t_R.sv \
          $(ROOT)/tb/models/TIELOx1_ASAP7_75t_R.sv
RTL := $(ROOT)/rtl/cfr_pkg.sv $(ROOT)/rtl/cfr_sync.sv $(ROOT)/rtl/cfr_reset_sync.sv \
       $(ROOT)/rtl/cfr_clock_gate.sv $(ROOT)/rtl/cfr_sram_256x64.sv $(ROOT)/rtl/cfr_sram_256x32.sv \
       $(ROOT)/rtl/cfr_ahb_slave.sv $(ROOT)/rtl/cfr_map_checker.sv $(ROOT)/rtl/cfr_tie_cell.sv \
       $(ROOT)/rtl/cfr_clip_status.sv $(ROOT)/rtl/cfr_registers.sv \
       $(ROOT)/rtl/cfr_input_stage.sv $(ROOT)/rtl/cfr_output_reorder.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-UNUSEDPARAM \
                   --x-assign unique --x-initial unique -j $(THREADS) --build-jobs $(THREADS)

.PHONY: all $(addprefix run-,$(BENCHES)) run-tb_ahb_registers_revision_2

all: $(addprefix run-,$(BENCHES)) run-tb_ahb_registers_revision_2

define BENCH_RULES
$(BUILD)/$(1)/V$(1): $(1).sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) $(RTL) $(MODELS) gate_checks.sv $(1).sv

run-$(1): $(BUILD)/$(1)/V$(1)
	$(BUILD)/$(1)/V$(1) +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet | tee $(BUILD)/$(1).log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $(BUILD)/$(1).log | tail -n 1 | grep -q " 0 failed"
endef

$(foreach bench,$(BENCHES),$(eval $(call BENCH_RULES,$(bench))))

# The register file's bench on the metal revision
$(BUILD)/tb_ahb_registers_revision_2/Vtb_ahb_registers: tb_ahb_registers.sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) +define+CFR_REVISION=2 --top-module tb_ahb_registers --Mdir $(@D) -o Vtb_ahb_registers \
		$(RTL) $(MODELS) gate_checks.sv tb_ahb_registers.sv

run-tb_ahb_registers_revision_2: $(BUILD)/tb_ahb_registers_revision_2/Vtb_ahb_registers
	$< +revision=2 +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet | tee $(BUILD)/tb_ahb_registers_revision_2.log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/tb_ahb_registers_revision_2.log | tail -n 1 | grep -q " 0 failed"

# Clock gate mutants: a copy of one unit in $(MUTANT_DIR), with one gate's enable held on or short of
# one load term, run on one bench. Each must fail one of that gate's checks.
MUTANT_DIR := $(ROOT)/build/gate_mutants

.PHONY: gate-mutants

# Mutant, unit, text replaced, replacement, bench, gate
define MUTANT_RULES
$(MUTANT_DIR)/$(1)/V$(5): $(5).sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $$(@D)
	python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
		$(ROOT)/rtl/$(2).sv "$(3)" "$(4)" $$(@D)/$(2).sv
	verilator $(VERILATOR_FLAGS) --top-module $(5) --Mdir $$(@D) -o V$(5) $(filter-out $(ROOT)/rtl/$(2).sv,$(RTL)) \
		$$(@D)/$(2).sv $(MODELS) gate_checks.sv $(5).sv > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

mutant-$(1): $(MUTANT_DIR)/$(1)/V$(5)
	timeout 300 $$< +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet > $(MUTANT_DIR)/$(1).log 2>&1 || true
	@grep -E "^FAIL $(6) gate: " $(MUTANT_DIR)/$(1).log | sed -e 's/ at [0-9]*$$$$//' -e 's/^FAIL /$(1): caught by /'
	@grep -qE "^FAIL $(6) gate: " $(MUTANT_DIR)/$(1).log || { echo "$(1): not caught"; exit 1; }

gate-mutants: mutant-$(1)
endef

$(eval $(call MUTANT_RULES,write_gate_held,cfr_input_stage,(write_enable | core_reset),(1'b1),tb_input_stage,write))
$(eval $(call MUTANT_RULES,write_gate_no_short_close,cfr_input_stage,store_now | close_short;,store_now;,tb_input_stage,write))
$(eval $(call MUTANT_RULES,read_gate_held,cfr_output_reorder,(read_enable | core_reset),(1'b1),tb_output_reorder,read))
$(eval $(call MUTANT_RULES,read_gate_no_fifo_write,cfr_output_reorder,fetch_valid | capture_valid;,fetch_valid;,tb_output_reorder,read))
$(eval $(call MUTANT_RULES,mailbox_gate_held,cfr_registers,(mailbox_enable | core_reset),(1'b1),tb_map_checker,mailbox))
$(eval $(call MUTANT_RULES,mailbox_gate_no_check_read,cfr_registers,| check_read;,;,tb_map_checker,mailbox))
$(eval $(call MUTANT_RULES,check_gate_held,cfr_map_checker,(check_enable | core_reset),(1'b1),tb_map_checker,checker))
$(eval $(call MUTANT_RULES,check_gate_no_result,cfr_map_checker,close_valid | finish[1];,close_valid;,tb_map_checker,checker))
$(eval $(call MUTANT_RULES,table_gate_0_held,cfr_map_checker,((table_write & (target == map[0])) | core_reset),((table_write & (target == map[0])) | core_reset | (map == 0)),tb_map_checker,map table 0))
$(eval $(call MUTANT_RULES,table_gate_1_held,cfr_map_checker,((table_write & (target == map[0])) | core_reset),((table_write & (target == map[0])) | core_reset | (map == 1)),tb_map_checker,map table 1))
$(eval $(call MUTANT_RULES,table_gate_no_close,cfr_map_checker,| (close_valid & close_has_slot),,tb_map_checker,map table [01]))

# Survivors of the sign-off mutant check that the locked top-level bench cannot reach, as copies of one
# unit run on one bench. Each must fail a function check there.
.PHONY: survivor-mutants

# Mutant, unit, text replaced, replacement, bench
define SURVIVOR_RULES
$(MUTANT_DIR)/$(1)/V$(5): $(5).sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $$(@D)
	python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
		$(ROOT)/rtl/$(2).sv "$(3)" "$(4)" $$(@D)/$(2).sv
	verilator $(VERILATOR_FLAGS) --top-module $(5) --Mdir $$(@D) -o V$(5) $(filter-out $(ROOT)/rtl/$(2).sv,$(RTL)) \
		$$(@D)/$(2).sv $(MODELS) gate_checks.sv $(5).sv > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

survivor-$(1): $(MUTANT_DIR)/$(1)/V$(5)
	timeout 300 $$< +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet > $(MUTANT_DIR)/$(1).log 2>&1 || true
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $(MUTANT_DIR)/$(1).log | tail -n 1 | sed 's/^/$(1): /'
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $(MUTANT_DIR)/$(1).log | tail -n 1 | grep -qv " 0 failed" \
		|| { echo "$(1): not caught"; exit 1; }

survivor-mutants: survivor-$(1)
endef

# A checker that reads the map only once compares no user's later run with its first, so the bench's
# split-user cases must fail
$(eval $(call SURVIVOR_RULES,checker_one_read,cfr_map_checker,assign restart = flush_seen &,assign restart = 1'b0 & flush_seen &,tb_map_checker))

# Slot 15 of user table 1 is written on every other slot's close and not on its own
$(eval $(call SURVIVOR_RULES,table_1_slot_15,cfr_map_checker,user_table.users[close_slot].rb_count <= close_length;,for (int slot = 0; slot < 16; slot++) if ((4'(slot) == close_slot) != (map == 1 && slot == 15)) user_table.users[slot].rb_count <= close_length;,tb_map_checker))

# Revision mutants: a copy of one unit in $(MUTANT_DIR), run on the register file's bench built for
# one revision. Each must fail the check named last.
.PHONY: revision-mutants

gate-mutants: revision-mutants

# Mutant, unit, text replaced, replacement, revision, check
define REVISION_RULES
$(MUTANT_DIR)/$(1)/Vtb_ahb_registers: tb_ahb_registers.sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $$(@D)
	python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
		$(ROOT)/rtl/$(2).sv "$(3)" "$(4)" $$(@D)/$(2).sv
	verilator $(VERILATOR_FLAGS) +define+CFR_REVISION=$(5) --top-module tb_ahb_registers --Mdir $$(@D) -o Vtb_ahb_registers \
		$(filter-out $(ROOT)/rtl/$(2).sv,$(RTL)) $$(@D)/$(2).sv $(MODELS) gate_checks.sv tb_ahb_registers.sv \
		> $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

mutant-$(1): $(MUTANT_DIR)/$(1)/Vtb_ahb_registers
	timeout 300 $$< +revision=$(5) +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet > $(MUTANT_DIR)/$(1).log 2>&1 || true
	@grep -E "^FAIL $(6) at " $(MUTANT_DIR)/$(1).log | sed -e 's/ at [0-9]*$$$$//' -e 's/^FAIL /$(1): caught by /'
	@grep -qE "^FAIL $(6) at " $(MUTANT_DIR)/$(1).log || { echo "$(1): not caught"; exit 1; }

revision-mutants: mutant-$(1)
endef

# CLIPPED in the metal revision
$(eval $(call REVISION_RULES,clipped_no_clear,cfr_clip_status,(clipped & ~clear_flag) | set_flag,clipped | set_flag,2,CLIPPED cleared by a write of 1))
$(eval $(call REVISION_RULES,clipped_set_any_result,cfr_clip_status,(lane_issue != ISSUE_NONE) & (lane_result == RESULT_CLIP) &,(lane_issue != ISSUE_NONE) &,2,CLIPPED not set without a clip event))
$(eval $(call REVISION_RULES,clipped_read_any_target,cfr_clip_status,& ~write & (target == STATUS_TARGET) & clipped,& ~write & clipped,2,(CLIP|ID) read without CLIPPED))
$(eval $(call REVISION_RULES,clipped_set_any_issue,cfr_clip_status,(lane_issue != ISSUE_NONE) & ,,2,CLIPPED not set without a clip event))
$(eval $(call REVISION_RULES,clipped_clear_any_bit,cfr_clip_status,& (target == STATUS_TARGET) & write_data_bit,& (target == STATUS_TARGET),2,CLIPPED kept by a write of 0))
$(eval $(call REVISION_RULES,clipped_clear_wins,cfr_clip_status,(clipped & ~clear_flag) | set_flag,(clipped | set_flag) & ~clear_flag,2,CLIPPED set wins over a clear))
$(eval $(call REVISION_RULES,clipped_read_in_write,cfr_clip_status,(state == ACCESS_STATE) & ~write &,(state == ACCESS_STATE) &,2,CLIPPED not in the read data of a write))
$(eval $(call REVISION_RULES,clipped_no_reset,cfr_clip_status,clipped <= 1'b0;,clipped <= clipped;,2,CLIPPED cleared by the core reset))
$(eval $(call REVISION_RULES,clipped_three_lanes,cfr_clip_status,(|lane_over),(|lane_over[2:0]),2,CLIPPED set by lane 3))

# CLIPPED present in the base revision, and ID bytes that do not come from the tie cells
$(eval $(call REVISION_RULES,clipped_in_revision_1,cfr_registers,if (REVISION >= 2) begin,if (REVISION >= 1) begin,1,CLIPPED set by lane 0))
$(eval $(call REVISION_RULES,id_byte_constant,cfr_registers,revision_byte};,8'h01};,2,ID))
$(eval $(call REVISION_RULES,tie_cell_inverted,cfr_tie_cell,if (VALUE) begin,if (!VALUE) begin,1,ID))
