# Unit testbenches of the periphery: make (all), or make run-NAME
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/periphery
THREADS := 2

BENCHES := tb_wrappers tb_ahb_registers tb_map_checker tb_input_stage tb_output_reorder

MODELS := $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
RTL := $(ROOT)/rtl/cfr_pkg.sv $(ROOT)/rtl/cfr_sync.sv $(ROOT)/rtl/cfr_reset_sync.sv \
       $(ROOT)/rtl/cfr_clock_gate.sv $(ROOT)/rtl/cfr_sram_256x64.sv $(ROOT)/rtl/cfr_sram_256x32.sv \
       $(ROOT)/rtl/cfr_ahb_slave.sv $(ROOT)/rtl/cfr_map_checker.sv $(ROOT)/rtl/cfr_registers.sv \
       $(ROOT)/rtl/cfr_input_stage.sv $(ROOT)/rtl/cfr_output_reorder.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-UNUSEDPARAM \
                   --x-assign unique --x-initial unique -j $(THREADS) --build-jobs $(THREADS)

.PHONY: all $(addprefix run-,$(BENCHES))

all: $(addprefix run-,$(BENCHES))

define BENCH_RULES
$(BUILD)/$(1)/V$(1): $(1).sv gate_checks.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) $(RTL) $(MODELS) gate_checks.sv $(1).sv

run-$(1): $(BUILD)/$(1)/V$(1)
	$(BUILD)/$(1)/V$(1) +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet | tee $(BUILD)/$(1).log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $(BUILD)/$(1).log | tail -n 1 | grep -q " 0 failed"
endef

$(foreach bench,$(BENCHES),$(eval $(call BENCH_RULES,$(bench))))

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

# Slot 15 of user table 1 is written on every other slot's close and not on its own
$(eval $(call SURVIVOR_RULES,table_1_slot_15,cfr_map_checker,user_table.users[close_slot].rb_count <= close_length;,for (int slot = 0; slot < 16; slot++) if ((4'(slot) == close_slot) != (map == 1 && slot == 15)) user_table.users[slot].rb_count <= close_length;,tb_map_checker))
