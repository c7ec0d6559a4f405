# Runs of the top-level bench in the simulator (Poppy), one a case, each on the
# file list of its sizing. The simulator exits 0 on a failing bench, so the
# Makefile's bench-cases judges every log by its closing BENCH line.

BENCH_BUILD ?= build/bench
BENCH_SIM ?= poppy sim --top fec_pool_tb --threads 1 --build-threads 1
BENCH_PLUSARGS ?=

bench_logs = $(foreach c,$(BENCH_CASES_$(1)),$(BENCH_BUILD)/decoders_$(1)/$(c).log)

$(BENCH_BUILD)/decoders_1/%.log: $(BENCH_BUILD)/decoders_1/files.f FORCE
	@$(BENCH_SIM) -f $< +test=$* $(BENCH_PLUSARGS) > $@ 2>&1 || true

$(BENCH_BUILD)/decoders_2/%.log: $(BENCH_BUILD)/decoders_2/files.f FORCE
	@$(BENCH_SIM) -f $< +test=$* $(BENCH_PLUSARGS) > $@ 2>&1 || true
