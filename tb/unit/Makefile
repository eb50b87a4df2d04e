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
FILES_cfr_segment_setup := $(ROOT)/rtl/cfr_pkg.sv $(ROOT)/rtl/cfr_segment_setup.sv

# Units whose width follows the sample width
SIZED := cfr_butterfly cfr_twiddle_multiply cfr_clipper cfr_constraint
BENCHES := $(SIZED) cfr_twiddle_generator cfr_magnitude_limit cfr_qam_mapper cfr_segment_setup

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
