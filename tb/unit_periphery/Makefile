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
$(BUILD)/$(1)/V$(1): $(1).sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(BUILD)/$(1) -o V$(1) $(RTL) $(MODELS) $(1).sv

run-$(1): $(BUILD)/$(1)/V$(1)
	$(BUILD)/$(1)/V$(1) +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet | tee $(BUILD)/$(1).log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$$$" $(BUILD)/$(1).log | tail -n 1 | grep -q " 0 failed"
endef

$(foreach bench,$(BENCHES),$(eval $(call BENCH_RULES,$(bench))))
