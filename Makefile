# Tevelar-FEC build: model cases, checks, layout stages, equivalence, sign-off
# and hand-off of every level. `make ci` is the test command of the README.

SHELL := /bin/bash
LEVELS := fec_decoder fec_window fec_pool
PARTITIONS := fec_decoder fec_window
JOBS ?= 4
SIGNOFF_JOBS ?= 4
HANDOFF ?= build/handoff
RELEASE ?= 1.7
BUDGET_TABLE := constraints/fec_pool/partition_budgets.tsv

include scripts/stamps.mk
include tools/flow.mk
include tools/equiv.mk
include tools/bench.mk
-include scripts/checks.mk

.PHONY: all ci model-test cases lock script-tests bench-cases quick-signoff \
  partitions-placed partitions-routed top-routed early floorplan-checks route-check written-constraints equivalence \
  place-all signoff handoff picture clean

all: place-all

# Reference model and its generated bench cases
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 -m model.make_cases

lock:
	signoff lock

# Bench cases outside the sign-off command's twelve runs. The one-decoder cases
# run on the pool built with one decoder a partition, from a copy of the sizing
# package. A case passes only on a log that closes with BENCH PASS, so a run
# that does not build or does not finish fails.
BENCH_CASES_1 := one_decoder
BENCH_CASES_2 := ingress_gaps short_blocks ofec_gaps ofec_close
BENCH_SOURCES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/fec_pool.json) rtl/macro/fakeregfile_64x64.v rtl/macro/thermal_sensor.v \
  tests/unit/top/ICGx1_ASAP7_75t_R.sv tb/fec_pool_tb.sv

$(BENCH_BUILD)/decoders_2/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_BUILD)/decoders_1/fec_pkg.sv: rtl/fec_pkg.sv
	@mkdir -p $(@D)
	sed 's/\(DECODERS_PER_PARTITION *= *\)2;/\11;/' $< > $@
	@grep -q 'DECODERS_PER_PARTITION *= *1;' $@ || { echo "$@: no sizing of one decoder a partition"; rm $@; exit 1; }

$(BENCH_BUILD)/decoders_1/files.f: $(BENCH_BUILD)/decoders_1/fec_pkg.sv FORCE
	@printf '%s\n' $(patsubst rtl/fec_pkg.sv,$<,$(BENCH_SOURCES)) > $@

bench-cases: $(call bench_logs,1) $(call bench_logs,2)
	@status=0; for log in $^; do \
	  result=$$(grep -h '^BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	  echo "$${result:-BENCH NO RESULT}  $$(basename $$(dirname $$log))/$$(basename $$log .log)"; \
	  case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# Tests of the project's own checks on made-up inputs
SCRIPT_TESTS = $(filter-out tests/test_model.py tests/test_own_checks.py,$(wildcard tests/test_*.py))
script-tests:
	python3 -m pytest -q $(SCRIPT_TESTS)
	$(if $(wildcard scripts/checks.mk),$(MAKE) own-checks-selftest)

# Bench, design, mutant and coverage checks of every level, each in its own folder
quick-signoff: $(foreach l,$(LEVELS),quick-signoff-$(l))
quick-signoff-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.quick

# Placement of every level: the partitions first, then the top on their abstracts
partitions-placed: $(foreach p,$(PARTITIONS),place-$(p) abstract-$(p))
place-all: partitions-placed
	$(MAKE) place-fec_pool

# Routed and final databases with the final timing sessions, without GDS
partitions-routed: $(foreach p,$(PARTITIONS),timing-$(p) abstract-$(p))
top-routed: timing-fec_pool

# Constraints and taps of every placed level
early: $(foreach l,$(LEVELS),early-$(l))
early-%: $(FLOW_BUILD)/%/place/place.odb
	signoff run signoff/$*.toml -j $(JOBS) --early $(FLOW_BUILD)/$*/place/place.def --out build/signoff/$*.early

# Floorplan and scan targets of every placed level, and the check's own self-test
floorplan-checks: $(foreach l,$(LEVELS),check-floorplan-$(l) check-floorplan-selftest-$(l))

# Router violations, the flow's slack and unrouted nets of every level as the
# ECO stage leaves it
route-check:
	python3 scripts/check_route.py --build $(FLOW_BUILD) --final $(LEVELS)

# Constraints of both modes of every level as the timer writes them for the
# hand-off, each read back in a fresh session
written-constraints: $(foreach l,$(LEVELS),sdc-$(l))

# Final netlists of every level against the RTL
equivalence: $(foreach l,$(LEVELS),equiv-$(l))

# The test command, one timed step a line. The partitions are routed, proved
# and followed by the top's layout while the benches and mutants run, which
# take the longest.
ci_step = start=$$(date +%s); $(MAKE) --no-print-directory $(2) || exit 1; \
  echo "CI step $(1): $$(( $$(date +%s) - start )) s"
ci:
	@$(call ci_step,tests,lock model-test script-tests)
	@$(call ci_step,benches and layouts,-j 5 JOBS=3 THREADS=4 EQUIV_THREADS=3 quick-signoff partitions-routed top-routed \
	  equiv-fec_decoder equiv-fec_window bench-cases)
	@$(call ci_step,early sign-off and top equivalence,-j 5 JOBS=4 THREADS=4 EQUIV_THREADS=3 early equiv-fec_pool equiv-selftest \
	  written-constraints)
	@$(call ci_step,floorplan checks,THREADS=4 floorplan-checks)
	@$(call ci_step,route checks,route-check)

# Whole sign-off from an empty build, under the release bars while nothing
# stands open: every level laid out, the partitions signed off side by side
# and then the top, the proofs of every level's netlist, the floorplan
# checks, and the project's own checks on the same build. Everything runs,
# and any failure fails the target. The loop stands in a target of its own
# because make runs a line that names $(MAKE) even under -n.
SIGNOFF_TOPS ?= fec_pool
TOP_SIGNOFF_JOBS ?= 10
signoff:
	$(MAKE) $(foreach p,$(PARTITIONS),final-$(p) abstract-$(p))
	$(MAKE) final-fec_pool
	$(MAKE) -k signoff-levels equivalence floorplan-checks; levels=$$?; \
	  $(MAKE) -k flat-timing own-checks route-check; checks=$$?; exit $$((levels | checks))

# The release bars take no open item, so a level is run under them only while
# the pending list is empty; with a row on it the runs end OPEN and list it
SIGNOFF_BARS = $(if $(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' signoff/pending),,--release)

.PHONY: signoff-levels
signoff-levels:
	@mkdir -p build/signoff; status=0; pids=""; \
	for config in $(PARTITIONS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out build/signoff/$$config.full \
	    > build/signoff/$$config.full.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(PARTITIONS); do tail -1 build/signoff/$$config.full.log; done; \
	for config in $(SIGNOFF_TOPS); do \
	  signoff run signoff/$$config.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_BARS) --out build/signoff/$$config.full \
	    > build/signoff/$$config.full.log 2>&1 || status=1; \
	  tail -1 build/signoff/$$config.full.log; \
	done; \
	exit $$status

# Hand-off views of every level with the constraints as the timer wrote
# them, the partitions' port budgets and the manifest, in $(HANDOFF)
handoff:
	$(MAKE) $(foreach p,$(PARTITIONS),final-$(p) abstract-$(p))
	$(MAKE) final-fec_pool $(foreach l,$(LEVELS),parasitics-$(l) sdc-$(l)) flat-timing \
	  $(CHECKS_BUILD)/port_clocks_ss.tsv $(CHECKS_BUILD)/port_clocks_ff.tsv
	python3 scripts/handoff.py --flow $(FLOW_BUILD) --checks $(CHECKS_BUILD) --out $(HANDOFF) \
	  --partitions $(PARTITIONS) --top fec_pool --macros thermal_sensor --release $(RELEASE)

# Layout picture of the top for the README. It is drawn from the final GDS
# and DEF as they stand in the build, which it does not bring up to date
# (make final-fec_pool does), and fails when one of them is missing.
picture:
	python3 scripts/gds_picture.py --gds $(FLOW_BUILD)/fec_pool/final/final.gds \
	  --def $(FLOW_BUILD)/fec_pool/final/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef views/thermal_sensor.lef \
	  --out doc/images/fec_pool_routed.png

clean:
	rm -rf build/flow build/signoff build/views $(HANDOFF)
