# Tevelar-FEC build: model cases, checks, layout stages, equivalence, sign-off
# and hand-off of every level. `make ci` is the test command of the README.

SHELL := /bin/bash
LEVELS := fec_decoder fec_window fec_pool
PARTITIONS := fec_decoder fec_window
JOBS ?= 4
SIGNOFF_JOBS ?= 4
HANDOFF ?= build/handoff
RELEASE ?= 1.1
BUDGET_TABLE := constraints/fec_pool/partition_budgets.tsv
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src

include scripts/stamps.mk
include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
-include scripts/checks.mk

.PHONY: all ci model-test cases lock script-tests known-misses known-misses-selftest quick-signoff \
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

# Tests of the project's own checks on made-up inputs
SCRIPT_TESTS = $(filter-out tests/test_model.py tests/test_own_checks.py tests/test_known_misses.py,$(wildcard tests/test_*.py))
script-tests:
	python3 -m pytest -q $(SCRIPT_TESTS)
	$(if $(wildcard scripts/checks.mk),$(MAKE) own-checks-selftest)

# Runs where release 1.1's RTL and the specification disagree. Each must fail
# in the bench at its listed words and nowhere else, and pass in the bench of
# the ECO sources once the series fixes it. The runner's test feeds it cases
# without the disagreement and ECO sources without the fix, which must fail it.
known-misses: eco-sources
	python3 scripts/known_misses.py --out build/known_misses --eco $(ECO_SRC)

known-misses-selftest:
	python3 -m pytest -q tests/test_known_misses.py

# Functional changes after release 1.1: eco/series lists the patches, which
# are applied to a copy of rtl/, tb/ and designs/ in $(ECO_SRC), whose design
# descriptions name the patched files
ECO_PATCHES := $(shell sed 's/\#.*//' eco/series)
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/series.txt
$(ECO_BUILD)/sources.inputs.sha256: scripts/eco_sources.py eco/series $(ECO_PATCHES) \
  $(wildcard rtl/*.sv rtl/macro/* tb/* designs/*.json)
$(ECO_SRC)/series.txt: $(ECO_BUILD)/sources.inputs.sha256
	python3 scripts/eco_sources.py --series eco/series --out $(ECO_SRC)

# Release 1.2: the ECO of the top in $(ECO_BUILD), proved against the patched
# RTL, and the project's own checks on it with the partitions of release 1.1
.PHONY: eco-equivalence eco-route-check eco-checks eco-handoff eco-picture
eco-equivalence: eco-layout
	@$(ECO_MAKE) equiv-fec_pool
eco-route-check: eco-layout
	@$(ECO_MAKE) route-check
eco-checks: eco-layout
	@$(ECO_MAKE) SIGNOFF_REPORT_fec_pool=build/signoff/fec_pool_eco.full/report.json -k flat-timing own-checks route-check
# The partitions' views come from the release 1.1 build. make -o does not
# reach a sub-make, so the hand-off of the ECO build names its steps here
# rather than through the handoff target, whose sub-make would rebuild the
# partitions through the links.
eco-handoff: eco-final
	@$(MAKE) $(foreach p,$(PARTITIONS),parasitics-$(p) sdc-$(p))
	@$(ECO_MAKE) parasitics-fec_pool sdc-fec_pool flat-timing \
	  $(ECO_BUILD)/checks/port_clocks_ss.tsv $(ECO_BUILD)/checks/port_clocks_ff.tsv
	python3 scripts/handoff.py --flow $(ECO_FLOW) --checks $(ECO_BUILD)/checks --out $(ECO_BUILD)/handoff \
	  --partitions $(PARTITIONS) --top fec_pool --macros thermal_sensor --release 1.2
eco-picture: eco-final
	@$(ECO_MAKE) picture

# Bench, design, mutant and coverage checks of every level, each in its own folder
quick-signoff: $(foreach l,$(LEVELS) fec_pool_eco,quick-signoff-$(l))
quick-signoff-fec_pool_eco: eco-sources eco-layout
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
	@$(call ci_step,tests,lock model-test script-tests known-misses known-misses-selftest)
	@$(call ci_step,benches and layouts,-j 5 JOBS=3 THREADS=4 EQUIV_THREADS=3 quick-signoff partitions-routed top-routed \
	  equiv-fec_decoder equiv-fec_window)
	@$(call ci_step,early sign-off and top equivalence,-j 5 JOBS=4 THREADS=4 EQUIV_THREADS=3 early equiv-fec_pool equiv-selftest \
	  written-constraints)
	@$(call ci_step,release 1.2 ECO,THREADS=4 EQUIV_THREADS=3 eco-equivalence)
	@$(call ci_step,floorplan checks,THREADS=4 floorplan-checks)
	@$(call ci_step,route checks,route-check eco-route-check)

# Whole sign-off from an empty build under the release bars (nothing may
# stand open): every level laid out, release 1.2's top by the ECO on release
# 1.1's, the partitions signed off side by side and then the tops of
# SIGNOFF_TOPS one at a time, the proofs of both releases' netlists, and the
# project's own checks on release 1.2. Release 1.1's top keeps the verdict of
# its own release runs unless SIGNOFF_TOPS names it. Everything runs, and any
# failure fails the target. The loop stands in a target of its own because
# make runs a line that names $(MAKE) even under -n.
SIGNOFF_TOPS ?= fec_pool_eco
TOP_SIGNOFF_JOBS ?= 10
signoff:
	$(MAKE) $(foreach p,$(PARTITIONS),final-$(p) abstract-$(p))
	$(MAKE) final-fec_pool
	$(MAKE) eco-final
	$(MAKE) -k signoff-levels equivalence eco-equivalence floorplan-checks; levels=$$?; \
	  $(MAKE) eco-checks; checks=$$?; exit $$((levels | checks))

.PHONY: signoff-levels
signoff-levels:
	@mkdir -p build/signoff; status=0; pids=""; \
	for config in $(PARTITIONS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/$$config.full \
	    > build/signoff/$$config.full.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(PARTITIONS); do tail -1 build/signoff/$$config.full.log; done; \
	for config in $(SIGNOFF_TOPS); do \
	  signoff run signoff/$$config.toml -j $(TOP_SIGNOFF_JOBS) --release --out build/signoff/$$config.full \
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
