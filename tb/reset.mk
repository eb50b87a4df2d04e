# Reset bench runs

RESET_BENCH = build/reset_bench
RESET_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_BENCH_TB = tb/cfr_tb_pkg.sv tb/cfr_tb_ahb_master.sv tb/ittiri_cfr_reset_tb.sv
RESET_BENCH_RUNS = short_reset,+seed=2 restart,+seed=1
RESET_BENCH_BAD = $(RESET_BENCH)/bad

.PHONY: reset-bench reset-bench-bad

# Both runs of the reset bench in the four-state simulator, on revision 1 and on revision 2
reset-bench:
	@test -n "$(RESET_BENCH_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	@test -n "$(FOURSTATE_MODELS)" || { echo "FOURSTATE_MODELS is not set"; exit 1; }
	for revision in 1 2; do \
		folder=$(RESET_BENCH)/revision_$$revision; \
		mkdir -p $$folder; \
		{ if [ $$revision = 2 ]; then echo +define+CFR_REVISION=2; fi; \
			printf '%s\n' $(RESET_BENCH_RTL) $(FOURSTATE_MODELS) $(RESET_BENCH_TB); } > $$folder/files.f; \
		for run in $(RESET_BENCH_RUNS); do \
			log=$$folder/$${run%%,*}.log; \
			$(call simulate_run,$$folder/files.f,ittiri_cfr_reset_tb,+test=$$(echo $$run | tr ',' ' ') +period_ns=0.9434,$$log); \
			tail -n 1 $$log | grep -qx "BENCH PASS" || { echo "revision $$revision, $$run failed"; tail -5 $$log; exit 1; }; \
			echo "revision $$revision, $$run: BENCH PASS"; \
		done; \
	done

# The restart run must fail on revision 2 RTL whose CLIPPED flag survives the core reset
reset-bench-bad:
	@test -n "$(RESET_BENCH_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	@test -n "$(FOURSTATE_MODELS)" || { echo "FOURSTATE_MODELS is not set"; exit 1; }
	rm -rf $(RESET_BENCH_BAD)
	mkdir -p $(RESET_BENCH_BAD)/rtl
	cp $(RESET_BENCH_RTL) $(RESET_BENCH_BAD)/rtl/
	sed -i "s/clipped <= 1'b0;/clipped <= clipped;/" $(RESET_BENCH_BAD)/rtl/cfr_clip_status.sv
	! cmp -s rtl/cfr_clip_status.sv $(RESET_BENCH_BAD)/rtl/cfr_clip_status.sv
	{ echo +define+CFR_REVISION=2; printf '%s\n' $(patsubst rtl/%,$(RESET_BENCH_BAD)/rtl/%,$(RESET_BENCH_RTL)) \
		$(FOURSTATE_MODELS) $(RESET_BENCH_TB); } > $(RESET_BENCH_BAD)/files.f
	($(call simulate_run,$(RESET_BENCH_BAD)/files.f,ittiri_cfr_reset_tb,+test=restart +seed=1 +period_ns=0.9434,$(RESET_BENCH_BAD)/restart.log)) || true
	tail -n 1 $(RESET_BENCH_BAD)/restart.log | grep -q "^BENCH FAIL" || { echo "the reset bench did not fail on the bad copy"; exit 1; }
	grep -m 1 -E "in the first access after a core reset .*: CLIPPED 1, expected 0 in revision 2" $(RESET_BENCH_BAD)/restart.log
	@echo "the reset bench failed on a flag that survives the core reset, as it must"
