# Unit testbenches of the arithmetic units: make (all), or make run-NAME
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
THREADS := 2
WIDTH := $(shell sed -n 's/.*parameter int SAMPLE_WIDTH = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/cfr_pkg.sv)

GATE := $(ROOT)/rtl/cfr_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
LIMIT := $(ROOT)/rtl/cfr_rsqrt_table.sv $(ROOT)/rtl/cfr_magnitude_limit.sv

FILES_cfr_butterfly := $(ROOT)/rtl/cfr_pkg.sv $(ROOT)/rtl/cfr_butterfly.sv
FILES_cfr_twiddle_multiply := $(ROOT)/rtl/cfr_pkg.sv $(ROOT)/rtl/cfr_twiddle_multiply.sv
FILES_cfr_twiddle_generator := $(ROOT)/rtl/cfr_twiddle_generator.sv
FILES_cfr_magnitude_limit := $(LIMIT)
FILES_cfr_qam_mapper := $(ROOT)/rtl/cfr_qam_mapper.sv
FILES_cfr_clipper := $(ROOT)/rtl/cfr_pkg.sv $(GATE) $(LIMIT) $(ROOT)/rtl/cfr_clipper.sv
FILES_cfr_constraint := $(ROOT)/rtl/cfr_pkg.sv $(GATE) $(ROOT)/rtl/cfr_qam_mapper.sv $(ROOT)/rtl/cfr_constraint.sv
FILES_cfr_segment_setup := $(ROOT)/rtl/cfr_pkg.sv $(GATE) $(ROOT)/rtl/cfr_segment_setup.sv
FILES_cfr_address_generator := $(ROOT)/rtl/cfr_pkg.sv $(GATE) $(ROOT)/rtl/cfr_word_counter.sv \
                               $(ROOT)/rtl/cfr_frequency_counter.sv $(ROOT)/rtl/cfr_address_generator.sv

# Units whose width follows the sample width
SIZED := cfr_butterfly cfr_twiddle_multiply cfr_clipper cfr_constraint
BENCHES := $(SIZED) cfr_twiddle_generator cfr_magnitude_limit cfr_qam_mapper cfr_segment_setup cfr_address_generator

.PHONY: all $(addprefix run-,$(BENCHES))

all: $(addprefix run-,$(BENCHES))

define BENCH_RULES
$(BUILD)/make_$(1)/sim: $(1)_tb.sv unit_vectors_pkg.sv $(FILES_$(1))
	mkdir -p $(BUILD)
	verilator --binary --timing --build-jobs $(THREADS) --top-module $(1)_tb \
		$(if $(filter $(1),$(SIZED)),-GWIDTH=$(WIDTH)) --Mdir $(BUILD)/make_$(1) -o sim \
		$(FILES_$(1)) unit_vectors_pkg.sv $(1)_tb.sv > $(BUILD)/make_$(1).build.log 2>&1 \
		|| { tail -30 $(BUILD)/make_$(1).build.log; exit 1; }

run-$(1): $(BUILD)/make_$(1)/sim
	cd $(ROOT) && $(BUILD)/make_$(1)/sim +verilator+quiet | tee $(BUILD)/make_$(1).log
	@tail -n 1 $(BUILD)/make_$(1).log | grep -qE "^[0-9]+ passed, 0 failed$$$$"
endef

$(foreach bench,$(BENCHES),$(eval $(call BENCH_RULES,$(bench))))

# Clock gate mutants: a copy of one unit in $(MUTANT_DIR), with its gate's enable held on or short of
# one load term, run on the unit's bench. Each must fail one of that gate's checks.
MUTANT_DIR := $(ROOT)/build/gate_mutants
RUN_cfr_segment_setup := +settings=2000

.PHONY: gate-mutants

# Mutant, unit, text replaced, replacement, gate
define MUTANT_RULES
$(MUTANT_DIR)/$(1)/sim: $(2)_tb.sv unit_vectors_pkg.sv $(FILES_$(2))
	mkdir -p $$(@D)
	python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
		$(ROOT)/rtl/$(2).sv "$(3)" "$(4)" $$(@D)/$(2).sv
	verilator --binary --timing --build-jobs $(THREADS) --top-module $(2)_tb --Mdir $$(@D) -o sim \
		$(filter-out $(ROOT)/rtl/$(2).sv,$(FILES_$(2))) $$(@D)/$(2).sv unit_vectors_pkg.sv $(2)_tb.sv \
		> $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

mutant-$(1): $(MUTANT_DIR)/$(1)/sim
	timeout 300 $$< +verilator+quiet $(RUN_$(2)) > $(MUTANT_DIR)/$(1).log 2>&1 || true
	@grep -E "^FAIL $(5) gate: " $(MUTANT_DIR)/$(1).log | sed -e 's/ at [0-9]*$$$$//' -e 's/^FAIL /$(1): caught by /'
	@grep -qE "^FAIL $(5) gate: " $(MUTANT_DIR)/$(1).log || { echo "$(1): not caught"; exit 1; }

gate-mutants: mutant-$(1)
endef

$(eval $(call MUTANT_RULES,setup_gate_held,cfr_segment_setup,(setup_enable | core_reset),(1'b1),setup))
$(eval $(call MUTANT_RULES,setup_gate_no_start,cfr_segment_setup,setup_enable = start | ,setup_enable = ,setup))
$(eval $(call MUTANT_RULES,segment_gate_held,cfr_address_generator,(next_take | core_reset),(1'b1),segment))
$(eval $(call MUTANT_RULES,segment_gate_no_take,cfr_address_generator,(next_take | core_reset),(core_reset),segment))

# Comparison mutants: a copy of one file in $(MUTANT_DIR), run on a unit's bench, whose check of the
# lanes' comparisons must fail.
.PHONY: over-mutants

gate-mutants: over-mutants

# Mutant, file, text replaced, replacement, unit
define OVER_RULES
$(MUTANT_DIR)/$(1)/sim: $(5)_tb.sv unit_vectors_pkg.sv $(FILES_$(5))
	mkdir -p $$(@D)
	python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1; open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
		$(ROOT)/rtl/$(2).sv "$(3)" "$(4)" $$(@D)/$(2).sv
	verilator --binary --timing --build-jobs $(THREADS) --top-module $(5)_tb $(if $(filter $(5),$(SIZED)),-GWIDTH=$(WIDTH)) \
		--Mdir $$(@D) -o sim $(filter-out $(ROOT)/rtl/$(2).sv,$(FILES_$(5))) $$(@D)/$(2).sv unit_vectors_pkg.sv $(5)_tb.sv \
		> $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

mutant-$(1): $(MUTANT_DIR)/$(1)/sim
	cd $(ROOT) && timeout 300 $$< +verilator+quiet > $(MUTANT_DIR)/$(1).log 2>&1 || true
	@grep -m 1 -E "^vector [0-9]+: over" $(MUTANT_DIR)/$(1).log | sed 's/^/$(1): caught by /'
	@grep -qE "^vector [0-9]+: over" $(MUTANT_DIR)/$(1).log || { echo "$(1): not caught"; exit 1; }

over-mutants: mutant-$(1)
endef

$(eval $(call OVER_RULES,over_stage_2,cfr_magnitude_limit,assign over = over_3;,assign over = over_2;,cfr_magnitude_limit))
$(eval $(call OVER_RULES,over_at_equal,cfr_magnitude_limit,COMPARE'(power_1) > COMPARE'(limit_square_1),COMPARE'(power_1) >= COMPARE'(limit_square_1),cfr_magnitude_limit))
$(eval $(call OVER_RULES,clipper_over_stage_2,cfr_magnitude_limit,assign over = over_3;,assign over = over_2;,cfr_clipper))
$(eval $(call OVER_RULES,clipper_over_threshold,cfr_clipper,.limit (limit),.limit (threshold),cfr_clipper))
