# Reset bench runs

RESET_BENCH = build/reset_bench
RESET_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_BENCH_TB = tb/cfr_tb_pkg.sv tb/cfr_tb_ahb_master.sv tb/ittiri_cfr_reset_tb.sv
RESET_BENCH_RUNS = short_reset,+seed=2 restart,+seed=1 ports,+seed=3
RESET_BENCH_BAD = $(RESET_BENCH)/bad
RESET_BENCH_BAD_SHORT = $(RESET_BENCH)/bad_short
RESET_BENCH_BAD_PORTS = $(RESET_BENCH)/bad_ports

.PHONY: reset-bench reset-bench-bad reset-bench-bad-short reset-bench-bad-ports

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

# The short-reset run must fail on revision 2 RTL whose CLIPPED flag survives a core reset of minimum length, and
# on nothing else. The copy clears the flag only once core_reset has been high on 28 clk edges in a row (a 28-stage
# shift of core_reset, ANDed, in place of core_reset itself). A minimum-length rst_n holds core_reset for about
# 24 clk cycles, so the flag survives it; the power-on reset holds it for about 33, so the flag still comes out of
# power-on clear and known, and the one failed check is the first access after the minimum-length core reset.
reset-bench-bad-short:
	@test -n "$(RESET_BENCH_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	@test -n "$(FOURSTATE_MODELS)" || { echo "FOURSTATE_MODELS is not set"; exit 1; }
	rm -rf $(RESET_BENCH_BAD_SHORT)
	mkdir -p $(RESET_BENCH_BAD_SHORT)/rtl
	cp $(RESET_BENCH_RTL) $(RESET_BENCH_BAD_SHORT)/rtl/
	sed -i -e "s/^  logic clipped;$$/  logic clipped;\n  logic [27:0] reset_held;\n\n  always_ff @(posedge clk)\n    reset_held <= {reset_held[26:0], core_reset};/" \
		-e "s/if (core_reset) begin/if (\&reset_held) begin/" $(RESET_BENCH_BAD_SHORT)/rtl/cfr_clip_status.sv
	test "$$(grep -c reset_held $(RESET_BENCH_BAD_SHORT)/rtl/cfr_clip_status.sv)" = 3
	{ echo +define+CFR_REVISION=2; printf '%s\n' $(patsubst rtl/%,$(RESET_BENCH_BAD_SHORT)/rtl/%,$(RESET_BENCH_RTL)) \
		$(FOURSTATE_MODELS) $(RESET_BENCH_TB); } > $(RESET_BENCH_BAD_SHORT)/files.f
	($(call simulate_run,$(RESET_BENCH_BAD_SHORT)/files.f,ittiri_cfr_reset_tb,+test=short_reset +seed=2 +period_ns=0.9434,$(RESET_BENCH_BAD_SHORT)/short_reset.log)) || true
	tail -n 1 $(RESET_BENCH_BAD_SHORT)/short_reset.log | grep -qx "BENCH FAIL: 1 failed checks" || { echo "the reset bench did not fail once on the bad copy"; tail -5 $(RESET_BENCH_BAD_SHORT)/short_reset.log; exit 1; }
	grep -m 1 -E "^CHECK FAILED at [0-9.]+ ns: STATUS 0x[0-9a-f]{8} in the first access after a core reset of exactly the minimum length, 20.00 ns: CLIPPED 1, expected 0 in revision 2$$" $(RESET_BENCH_BAD_SHORT)/short_reset.log
	@echo "the reset bench failed on a flag that survives a core reset of minimum length, as it must"

# The ports run must fail on RTL whose stream handshakes are cleared with the core, one clk edge late: sym_ready is
# then high at the first edge at which the core reset acts, the first beat offered there is lost, and smp_valid is
# high at that edge in a readout.
reset-bench-bad-ports:
	@test -n "$(RESET_BENCH_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	@test -n "$(FOURSTATE_MODELS)" || { echo "FOURSTATE_MODELS is not set"; exit 1; }
	rm -rf $(RESET_BENCH_BAD_PORTS)
	mkdir -p $(RESET_BENCH_BAD_PORTS)/rtl
	cp $(RESET_BENCH_RTL) $(RESET_BENCH_BAD_PORTS)/rtl/
	sed -i "s/assign port_reset = retime_stage\[0\] | retime_stage\[1\];/assign port_reset = retime_stage[1];/" \
		$(RESET_BENCH_BAD_PORTS)/rtl/cfr_reset_sync.sv
	! cmp -s rtl/cfr_reset_sync.sv $(RESET_BENCH_BAD_PORTS)/rtl/cfr_reset_sync.sv
	printf '%s\n' $(patsubst rtl/%,$(RESET_BENCH_BAD_PORTS)/rtl/%,$(RESET_BENCH_RTL)) $(FOURSTATE_MODELS) $(RESET_BENCH_TB) \
		> $(RESET_BENCH_BAD_PORTS)/files.f
	($(call simulate_run,$(RESET_BENCH_BAD_PORTS)/files.f,ittiri_cfr_reset_tb,+test=ports +seed=3 +period_ns=0.9434,$(RESET_BENCH_BAD_PORTS)/ports.log)) || true
	tail -n 1 $(RESET_BENCH_BAD_PORTS)/ports.log | grep -q "^BENCH FAIL" || { echo "the reset bench did not fail on the bad copy"; exit 1; }
	grep -m 1 -E "^CHECK FAILED at [0-9.]+ ns: core reset 0 with the engine idle: sym_ready high at 1 clk edges at which the core reset acts$$" $(RESET_BENCH_BAD_PORTS)/ports.log
	grep -m 1 -E "^CHECK FAILED at [0-9.]+ ns: core reset 0 with the engine idle: 0 samples of the symbol whose first beat was offered at the second clk edge, expected 2048$$" $(RESET_BENCH_BAD_PORTS)/ports.log
	grep -m 1 -E "^CHECK FAILED at [0-9.]+ ns: core reset [0-9]+ in a paced readout: smp_valid high at 1 clk edges at which the core reset acts$$" $(RESET_BENCH_BAD_PORTS)/ports.log
	@echo "the reset bench failed on stream handshakes cleared one clk edge late, as it must"
