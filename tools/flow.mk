# Synthesis (gatesyn) and layout stages (laypnr running the scripts of flow/)
# for each level: make synth-fec_decoder, floorplan-fec_decoder, place-fec_decoder,
# abstract-fec_decoder, and the same for fec_window and fec_pool.

THREADS ?= 4
FLOW_BUILD ?= build/flow
GATESYN ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
TIMED = /usr/bin/time -f '%e s, %M kB'

FLOW_LEVELS := fec_decoder fec_window fec_pool
FLOW_PARTITIONS := fec_decoder fec_window

# Budget views of the partitions, which the top's layout stages read
BUDGET_VIEWS := $(foreach p,$(FLOW_PARTITIONS),$(foreach c,ss ff,$(FLOW_BUILD)/$(p)/abstract/$(p)_$(c)_budget.lib))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BANK_LIB := build/views/fakeregfile_64x64.lib

# Slow corner of the three threshold flavours, the banks' view last
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, latches, scan flops and clock gates (the flow and
# the RTL place those), and the drive strengths that crowd the router
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# RTL of a level: RTL_FILES_level where given, else the file list of its design
# description, else every file of rtl/ with packages first; never the macro
# models, whose Liberty views stand in. RTL_ROOT names a folder that holds a
# copy of rtl/ (a snapshot that a run was made on), with a trailing slash.
RTL_ROOT ?=
flow_rtl = $(or $(RTL_FILES_$(1)),$(addprefix $(RTL_ROOT),$(filter-out rtl/macro/%,$(if $(wildcard designs/$(1).json),\
  $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),\
  $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))))))

synth_libs_fec_decoder := $(SS_LIBS) $(BANK_LIB)
synth_libs_fec_window := $(SS_LIBS) $(BANK_LIB)
synth_libs_fec_pool = $(SS_LIBS) views/thermal_sensor_ss.lib \
  $(foreach p,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(p)/abstract/$(p)_ss.lib)
synth_lefs_fec_decoder := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
synth_lefs_fec_window := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
synth_lefs_fec_pool := $(CELL_LEFS) views/thermal_sensor.lef
synth_blackboxes_fec_pool := $(FLOW_PARTITIONS)
synth_resets_fec_decoder := rst_n
synth_resets_fec_window := rst_n
synth_resets_fec_pool := rst_n sensor_rst_n

LAYOUT_HOOKS ?= tools/layout_hooks.tcl
FLOW_ENV = LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) BANK_LIB=$(BANK_LIB) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# What a stage reads through flow/common.tcl: settings, hooks, views of the
# banks and the sensor, and at the top the partitions' abstracts
SENSOR_VIEWS := views/thermal_sensor.lef $(foreach c,ss tt ff,views/thermal_sensor_$(c).lib)
partition_views = $(if $(filter fec_pool,$(1)),$(foreach p,$(FLOW_PARTITIONS),\
  $(FLOW_BUILD)/$(p)/abstract/$(p).lef $(foreach c,ss tt ff,$(FLOW_BUILD)/$(p)/abstract/$(p)_$(c).lib)))
flow_common = flow/common.tcl flow/settings.tcl flow/lefs.tcl $(LAYOUT_HOOKS) $(BANK_LIB) $(SENSOR_VIEWS) \
  $(call partition_views,$(1))

# A level's constraints with all that they source, the sign-off installation's
# SDC procedures included
SDC_HELPER := /opt/signoff/sdc.tcl
level_constraints = $(wildcard constraints/*.sdc constraints/$(1)/*.sdc) $(SDC_HELPER)

$(BANK_LIB): $(BANK_LIB:.lib=.inputs.sha256)
	python3 scripts/strip_liberty_power.py --cell fakeregfile_64x64 $(LIB_DIR)/fakeregfile_64x64.lib $@
$(BANK_LIB:.lib=.inputs.sha256): scripts/strip_liberty_power.py

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/common.tcl flow/settings.tcl flow/lefs.tcl flow/pins.tcl \
  flow/tracks.tcl flow/scan_replace.tcl flow/fec_pool/outline.tcl
floorplan_grid_fec_decoder := flow/pdn_partition.tcl
floorplan_grid_fec_window := flow/pdn_partition.tcl
floorplan_grid_fec_pool := flow/pdn_top.tcl flow/sensor_supply.tcl

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth/netlist.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/place/place.odb

$(FLOW_BUILD)/$(1)/synth/synth.inputs.sha256: $(BANK_LIB) tools/synth.tcl $(wildcard $(call flow_rtl,$(1))) \
    $(call level_constraints,$(1)) $(filter views/%,$(synth_libs_$(1)) $(synth_lefs_$(1))) \
    $(call partition_views,$(1))
$(FLOW_BUILD)/$(1)/synth/netlist.v: $(FLOW_BUILD)/$(1)/synth/synth.inputs.sha256
	@mkdir -p $$(@D)
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@$(call FLOW_ENV,$(1)) SYNTH_DIR=$$(@D) SYNTH_LIBS="$$(synth_libs_$(1))" SYNTH_LEFS="$$(synth_lefs_$(1))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(synth_blackboxes_$(1))" \
	  SYNTH_RESETS="$(synth_resets_$(1))" SYNTH_FILES="$(call flow_rtl,$(1))" \
	  SYNTH_SDC=constraints/$(1)/func.sdc SDC_DIR=$(CURDIR)/constraints \
	  $(TIMED) -o $$(@D)/time.txt $(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log; cat $$(@D)/time.txt

$(FLOW_BUILD)/$(1)/floorplan/floorplan.inputs.sha256: $(FLOW_BUILD)/$(1)/synth/netlist.v \
    $(FLOORPLAN_SCRIPTS) $(floorplan_grid_$(1)) flow/$(1)/floorplan.tcl $(call flow_common,$(1)) \
    $(call level_constraints,$(1))
$(FLOW_BUILD)/$(1)/floorplan/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan/floorplan.inputs.sha256
	@mkdir -p $$(@D)
	@echo "floorplan of $(1), log in $$(@D)/floorplan.log"
	@$(call FLOW_ENV,$(1)) $(TIMED) -o $$(@D)/time.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  -log $$(@D)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/floorplan.log | tail -20; exit 1; }
	@cat $$(@D)/time.txt

$(FLOW_BUILD)/$(1)/place/place.inputs.sha256: $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/spares.tcl flow/held_nets.tcl \
    $(wildcard flow/$(1)/stages.tcl) $(if $(filter fec_pool,$(1)),flow/spare_flops.tcl $(BUDGET_VIEWS)) \
    $(call flow_common,$(1)) $(call level_constraints,$(1))
$(FLOW_BUILD)/$(1)/place/place.odb: $(FLOW_BUILD)/$(1)/place/place.inputs.sha256
	@mkdir -p $$(@D)
	@echo "placement of $(1), log in $$(@D)/place.log"
	@$(call FLOW_ENV,$(1)) $(TIMED) -o $$(@D)/time.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  -log $$(@D)/place.log flow/place.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/place.log | tail -20; exit 1; }
	@cat $$(@D)/time.txt $$(@D)/timing.txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Later stages, each from the database of the one before: clock tree,
# global route, detailed route (fillers first), ECO repair of what routing
# left, final (DEF, netlist, parasitics)
FLOW_STAGES := cts:place groute:cts route:groute eco:route final:eco
define flow_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_BUILD)/$(1)/$(2)/$(2).odb
$(FLOW_BUILD)/$(1)/$(2)/$(2).inputs.sha256: $(FLOW_BUILD)/$(1)/$(3)/$(3).odb flow/$(2).tcl flow/report.tcl \
    $(wildcard flow/bank_clocks.tcl flow/held_nets.tcl flow/$(1)/stages.tcl) $(call flow_common,$(1)) $(call level_constraints,$(1)) \
    $(if $(filter fec_pool:final,$(1):$(2)),flow/bumps.tcl) $(if $(filter fec_pool,$(1)),$(if $(filter final,$(2)),,$(BUDGET_VIEWS)))
$(FLOW_BUILD)/$(1)/$(2)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2)/$(2).inputs.sha256
	@mkdir -p $$(@D)
	@echo "$(2) of $(1), log in $$(@D)/$(2).log"
	@$(call FLOW_ENV,$(1)) $(TIMED) -o $$(@D)/time.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  -log $$(@D)/$(2).log flow/$(2).tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/$(2).log | tail -20; exit 1; }
	@cat $$(@D)/time.txt; head -1 $$(@D)/timing.txt
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),\
  $(eval $(call flow_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))))

# The final stage's own checks and outputs: timing in shift at the slow and
# fast corners and in func at the typical one (clock slew), each a session of
# its own, and the GDS, streamed with the cells' layouts. The banks and the
# sensor have no layout and stay empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_fec_decoder := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
gds_lefs_fec_window := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
gds_lefs_fec_pool = $(CELL_LEFS) views/thermal_sensor.lef \
  $(foreach p,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(p)/abstract/$(p).lef)
gds_cells_fec_pool = $(foreach p,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(p)/final/final.gds)
GDS_BLACK_BOXES := fakeregfile_64x64|thermal_sensor

TIMING_RUNS := shift_ss_ff func_tt

define flow_final
.PHONY: timing-$(1) gds-$(1)
final-$(1): timing-$(1) gds-$(1)
timing-$(1): $(foreach run,$(TIMING_RUNS),$(FLOW_BUILD)/$(1)/final/timing_$(run)/timing.txt)
gds-$(1): $(FLOW_BUILD)/$(1)/final/final.gds
$(FLOW_BUILD)/$(1)/final/final.def $(FLOW_BUILD)/$(1)/final/final.v $(FLOW_BUILD)/$(1)/final/final.spef: \
    $(FLOW_BUILD)/$(1)/final/final.odb ;
$(foreach run,$(TIMING_RUNS),$(FLOW_BUILD)/$(1)/final/timing_$(run)/timing.inputs.sha256): \
    $(FLOW_BUILD)/$(1)/final/final.odb $(FLOW_BUILD)/$(1)/final/final.spef flow/timing.tcl flow/report.tcl \
    flow/held_nets.tcl $(call flow_common,$(1)) $(call level_constraints,$(1))
$(FLOW_BUILD)/$(1)/final/timing_%/timing.txt: $(FLOW_BUILD)/$(1)/final/timing_%/timing.inputs.sha256
	@mkdir -p $$(@D)
	@mode=$$$$(echo $$* | cut -d_ -f1); corners=$$$$(echo $$* | cut -d_ -f2- | tr a-z_ 'A-Z '); \
	  $(call FLOW_ENV,$(1)) MODE=$$$$mode CORNERS="$$$$corners" $(TIMED) -o $$(@D)/time.txt $(OPENROAD_EXE) -exit -no_init \
	  -threads $(THREADS) -log $$(@D)/timing.log flow/timing.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/timing.log | tail -20; exit 1; }
	@head -1 $$@; tail -2 $$@
$(FLOW_BUILD)/$(1)/final/gds.inputs.sha256: $(FLOW_BUILD)/$(1)/final/final.odb scripts/stream_gds.py $$(gds_cells_$(1))
$(FLOW_BUILD)/$(1)/final/final.gds: $(FLOW_BUILD)/$(1)/final/gds.inputs.sha256
	@echo "GDS of $(1), log in $$(@D)/gds.log"
	@$(TIMED) -o $$(@D)/time_gds.txt python3 scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $$(@D)/final.def --top $(1) --lef $$(gds_lefs_$(1)) --gds $(CELL_GDS) $$(gds_cells_$(1)) \
	  --allow-empty '$(GDS_BLACK_BOXES)' $(if $(filter fec_pool,$(1)),--blocks $(FLOW_PARTITIONS)) \
	  --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -1 $$(@D)/gds.log; cat $$(@D)/time_gds.txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_final,$(level))))

# Abstracts of the routed partitions for the top: the LEF with the slow view,
# then the typical and fast views, each corner in a session of its own
define flow_abstract
.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef
$(FLOW_BUILD)/$(1)/abstract/abstract.inputs.sha256: $(FLOW_BUILD)/$(1)/final/final.odb $(FLOW_BUILD)/$(1)/final/final.spef \
    flow/abstract.tcl $(call flow_common,$(1)) $(call level_constraints,$(1))
$(foreach c,ss tt ff,$(FLOW_BUILD)/$(1)/abstract/$(1)_$(c).lib): $(FLOW_BUILD)/$(1)/abstract/$(1).lef ;
$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(FLOW_BUILD)/$(1)/abstract/abstract.inputs.sha256
	@mkdir -p $$(@D)
	@echo "abstract of $(1), log in $$(@D)/abstract_*.log"
	@for corner in SS TT FF; do \
	  $(call FLOW_ENV,$(1)) CORNER=$$$$corner $(TIMED) -o $$(@D)/time_$$$$corner.txt $(OPENROAD_EXE) -exit -no_init \
	    -threads $(THREADS) -log $$(@D)/abstract_$$$$corner.log flow/abstract.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/abstract_$$$$corner.log | tail -20; exit 1; }; \
	done
endef
$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call flow_abstract,$(partition))))

# Budget views of the slow and fast corners for the top's layout stages: the
# clock insertion at the port registers, each corner in a session of its
# own, and the timing view with every pin held to its outside budget
define flow_budget
.PHONY: budget-views-$(1)
budget-views-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1)_ss_budget.lib
$(FLOW_BUILD)/$(1)/abstract/budget.inputs.sha256: $(FLOW_BUILD)/$(1)/abstract/$(1).lef flow/port_insertion.tcl \
    scripts/budget_view.py scripts/partition_budgets.py $(BUDGET_TABLE) $(FLOW_BUILD)/$(1)/final/final.odb \
    $(FLOW_BUILD)/$(1)/final/final.spef $(call flow_common,$(1)) $(call level_constraints,$(1))
$(FLOW_BUILD)/$(1)/abstract/$(1)_ss_budget.lib: $(FLOW_BUILD)/$(1)/abstract/budget.inputs.sha256
	@echo "budget views of $(1), log in $$(@D)/insertion_*.log"
	@for corner in SS FF; do \
	  tag=$$$$(echo $$$$corner | tr A-Z a-z); \
	  $(call FLOW_ENV,$(1)) CORNER=$$$$corner $(OPENROAD_EXE) -exit -no_init \
	    -threads $(THREADS) -log $$(@D)/insertion_$$$$corner.log flow/port_insertion.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/insertion_$$$$corner.log | tail -20; exit 1; }; \
	  python3 scripts/budget_view.py --lib $$(@D)/$(1)_$$$$tag.lib --insertion $$(@D)/insertion_$$$$tag.tsv \
	    --budgets $(BUDGET_TABLE) --partition $(1) --out $$(@D)/$(1)_$$$${tag}_budget.lib || exit 1; \
	done
$(FLOW_BUILD)/$(1)/abstract/$(1)_ff_budget.lib: $(FLOW_BUILD)/$(1)/abstract/$(1)_ss_budget.lib ;
endef
$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call flow_budget,$(partition))))

# Floorplan and scan targets on a placed level, and the check's own self-test
# on damaged copies of that placement
.PHONY: check-floorplan-% check-floorplan-selftest-%
check-floorplan-%: $(FLOW_BUILD)/%/place/place.odb
	@mkdir -p $(FLOW_BUILD)/$*/check
	@$(call FLOW_ENV,$*) DEF=$(FLOW_BUILD)/$*/place/place.def openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/$*/check/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|NOTE|Error|[0-9]+ passed)' $(FLOW_BUILD)/$*/check/check_floorplan.log; exit $$status
check-floorplan-selftest-%: $(FLOW_BUILD)/%/place/place.odb
	$(call FLOW_ENV,$*) python3 scripts/test_check_floorplan.py $* $(FLOW_BUILD)/$*/place/place.def $(FLOW_BUILD)/$*/check

# Flat timing of the top with the partitions' netlists and parasitics, at the
# slow and fast corners in both modes, each a session of its own
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
.PHONY: flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLOW_BUILD)/flat/$(run)/summary.txt)
	@cat $^
$(foreach run,$(FLAT_RUNS),$(FLOW_BUILD)/flat/$(run)/flat.inputs.sha256): \
    scripts/flat_timing.tcl $(BANK_LIB) $(SENSOR_VIEWS) $(call level_constraints,fec_pool) \
    $(foreach level,$(FLOW_LEVELS),$(foreach kind,odb v spef,$(FLOW_BUILD)/$(level)/final/final.$(kind)))
$(FLOW_BUILD)/flat/%/summary.txt: $(FLOW_BUILD)/flat/%/flat.inputs.sha256
	@mkdir -p $(@D)
	@FLOW_BUILD=$(FLOW_BUILD) BANK_LIB=$(BANK_LIB) THREADS=$(THREADS) OUT=$(@D) \
	  MODE=$$(echo $* | cut -d_ -f1) CORNER=$$(echo $* | cut -d_ -f2 | tr a-z A-Z) \
	  $(TIMED) -o $(@D)/time.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) -log $(@D)/flat.log \
	  scripts/flat_timing.tcl > /dev/null 2>&1; status=$$?; \
	  test -s $@ || { grep -B2 -A2 -i error $(@D)/flat.log | tail -20; exit 1; }; \
	  if [ $$status -ne 0 ]; then cat $@; echo "flat timing $* fails"; mv $@ $@.failed; exit 1; fi

# Parasitics of the final database at each corner for the hand-off, each
# corner in a session of its own
define flow_parasitics
.PHONY: parasitics-$(1)
parasitics-$(1): $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(1)/parasitics/$(1)_$(corner).spef)
$(FLOW_BUILD)/$(1)/parasitics/$(1)_%.spef: $(FLOW_BUILD)/$(1)/final/final.odb flow/extract.tcl $(call flow_common,$(1))
	@mkdir -p $$(@D)
	@$(call FLOW_ENV,$(1)) CORNER=$$$$(echo $$* | tr a-z A-Z) $(TIMED) -o $$(@D)/time_$$*.txt $(OPENROAD_EXE) -exit -no_init \
	  -threads $(THREADS) -log $$(@D)/extract_$$*.log flow/extract.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/extract_$$*.log | tail -20; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_parasitics,$(level))))

# Constraints of each mode written by the timer on the final database, then
# read back in a fresh session that must find the same worst slack
SDC_MODES := func shift
define flow_sdc
.PHONY: sdc-$(1)
sdc-$(1): $(foreach mode,$(SDC_MODES),$(FLOW_BUILD)/$(1)/sdc/$(mode).sdc $(FLOW_BUILD)/$(1)/sdc/$(mode).checked)
$(foreach mode,$(SDC_MODES),$(FLOW_BUILD)/$(1)/sdc/$(mode).inputs.sha256): $(FLOW_BUILD)/$(1)/final/final.odb \
    $(FLOW_BUILD)/$(1)/final/final.spef flow/sdc.tcl $(call flow_common,$(1)) $(call level_constraints,$(1))
$(FLOW_BUILD)/$(1)/sdc/%.sdc: $(FLOW_BUILD)/$(1)/sdc/%.inputs.sha256
	@mkdir -p $$(@D)
	@$(call FLOW_ENV,$(1)) MODE=$$* $(TIMED) -o $$(@D)/time_$$*_written.txt $(OPENROAD_EXE) -exit -no_init \
	  -threads $(THREADS) -log $$(@D)/$$*_written.log flow/sdc.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/$$*_written.log | tail -20; exit 1; }
$(FLOW_BUILD)/$(1)/sdc/%.checked: $(FLOW_BUILD)/$(1)/sdc/%.sdc scripts/check_sdc.py
	@rm -f $$@ $$(@D)/$$*_read.txt
	@$(call FLOW_ENV,$(1)) MODE=$$* SDC_READ=$$< $(TIMED) -o $$(@D)/time_$$*_read.txt $(OPENROAD_EXE) -exit -no_init \
	  -threads $(THREADS) -log $$(@D)/$$*_read.log flow/sdc.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $$(@D)/$$*_read.log | tail -20; exit 1; }
	@python3 scripts/check_sdc.py --sdc $$< --written $$(@D)/$$*_written.txt --readback $$(@D)/$$*_read.txt > $$@.part \
	  || { cat $$@.part; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@; cat $$@
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_sdc,$(level))))
