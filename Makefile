# Tevelar-FEC build: model cases, checks, layout stages and sign-off of every level.
# `make ci` is the test command of the README.

SHELL := /bin/bash
LEVELS := fec_decoder fec_window fec_pool
PARTITIONS := fec_decoder fec_window
JOBS ?= 4

include tools/flow.mk

.PHONY: all ci model-test cases lock quick-signoff partitions-placed early floorplan-checks place-all signoff clean

all: place-all

# Reference model and its generated bench cases
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 -m model.make_cases

lock:
	signoff lock

# Bench and design checks of every level, each in its own folder
quick-signoff: $(foreach l,$(LEVELS),quick-signoff-$(l))
quick-signoff-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench --out build/signoff/$*.quick

# Placement of every level: the partitions first, then the top on their abstracts
partitions-placed: $(foreach p,$(PARTITIONS),place-$(p) abstract-$(p))
place-all: partitions-placed
	$(MAKE) place-fec_pool

# Constraints and taps of every placed level
early: $(foreach l,$(LEVELS),early-$(l))
early-%: $(FLOW_BUILD)/%/place/place.odb
	signoff run signoff/$*.toml -j $(JOBS) --early $(FLOW_BUILD)/$*/place/place.def --out build/signoff/$*.early

# Floorplan and scan targets of every placed level, and the check's own self-test
floorplan-checks: $(foreach l,$(LEVELS),check-floorplan-$(l) check-floorplan-selftest-$(l))

# The test command: partitions are placed while the benches run, the top after them
ci:
	$(MAKE) lock model-test
	$(MAKE) -j 5 JOBS=2 THREADS=4 quick-signoff partitions-placed
	$(MAKE) THREADS=8 place-fec_pool
	$(MAKE) -j 3 JOBS=4 early
	$(MAKE) THREADS=4 floorplan-checks

# Whole sign-off, partitions before the top
signoff: place-all
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(JOBS) || exit 1; done

clean:
	rm -rf build/flow build/signoff build/views
