# Functional ECO of the top (gatesyn and laypnr): synthesis of the patched
# RTL in $(ECO_SRC), the patch written from that netlist, and the ECO stage on
# release 1.1's final database. The partitions are reused from $(FLOW_BUILD)
# through links in $(ECO_FLOW), and the later stages run there with those
# links and the ECO database taken as they stand (make -o).

ECO_FLOW := $(ECO_BUILD)/flow
eco_rtl_files := $(addprefix $(ECO_SRC)/,$(filter-out rtl/macro/%,\
  $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fec_pool.json)))
ECO_KEEP = $(foreach p,$(FLOW_PARTITIONS),-o $(ECO_FLOW)/$(p)/final/final.odb -o $(ECO_FLOW)/$(p)/final/final.gds \
  -o $(ECO_FLOW)/$(p)/abstract/$(p).lef) -o $(ECO_FLOW)/fec_pool/route/route.odb
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_BUILD)/checks RTL_ROOT=$(ECO_SRC)/ $(ECO_KEEP)

.PHONY: eco-synth eco-links eco-patch eco-layout eco-final
eco-synth: $(ECO_FLOW)/fec_pool/synth/netlist.v
eco-patch: $(ECO_FLOW)/fec_pool/route/route.odb
ECO_PREFIX := eco_short5

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
eco-links: $(foreach p,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(p)/final/final.odb $(FLOW_BUILD)/$(p)/abstract/$(p).lef)
	@mkdir -p $(ECO_FLOW)
	@for p in $(FLOW_PARTITIONS); do ln -sfn $(abspath $(FLOW_BUILD))/$$p $(ECO_FLOW)/$$p; done

$(ECO_FLOW)/fec_pool/synth/synth.inputs.sha256: $(ECO_BUILD)/sources.inputs.sha256 $(BANK_LIB) tools/synth.tcl \
    $(wildcard constraints/*.sdc constraints/fec_pool/*.sdc) \
    $(foreach p,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(p)/abstract/$(p).lef)
$(ECO_FLOW)/fec_pool/synth/netlist.v: $(ECO_FLOW)/fec_pool/synth/synth.inputs.sha256 $(ECO_SRC)/series.txt
	@mkdir -p $(@D)
	@echo "synthesis of the patched fec_pool, log in $(@D)/synth.log"
	@$(call FLOW_ENV,fec_pool) SYNTH_DIR=$(@D) SYNTH_LIBS="$(synth_libs_fec_pool)" SYNTH_LEFS="$(synth_lefs_fec_pool)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(synth_blackboxes_fec_pool)" \
	  SYNTH_RESETS="$(synth_resets_fec_pool)" SYNTH_FILES="$(eco_rtl_files)" \
	  SYNTH_SDC=constraints/fec_pool/func.sdc SDC_DIR=$(CURDIR)/constraints \
	  $(TIMED) -o $(@D)/time.txt $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log; cat $(@D)/time.txt
# Patch table from the two netlists of synthesis, then the patch stage on
# release 1.1's final database, written as the ECO build's route stage
$(ECO_FLOW)/fec_pool/route/patch.tsv: $(ECO_FLOW)/fec_pool/synth/netlist.v $(FLOW_BUILD)/fec_pool/synth/netlist.v \
    scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(FLOW_BUILD)/fec_pool/synth/netlist.v --new $< --prefix $(ECO_PREFIX) --out $@

$(ECO_FLOW)/fec_pool/route/patch.inputs.sha256: $(ECO_FLOW)/fec_pool/route/patch.tsv \
    $(FLOW_BUILD)/fec_pool/final/final.odb $(FLOW_BUILD)/fec_pool/place/spares.tsv $(FLOW_BUILD)/fec_pool/place/chains.txt \
    flow/eco_patch.tcl flow/common.tcl flow/report.tcl flow/fec_pool/stages.tcl $(LAYOUT_HOOKS) \
    $(wildcard constraints/*.sdc constraints/fec_pool/*.sdc)
$(FLOW_BUILD)/fec_pool/place/spares.tsv $(FLOW_BUILD)/fec_pool/place/chains.txt: $(FLOW_BUILD)/fec_pool/place/place.odb ;
$(ECO_FLOW)/fec_pool/route/route.odb: $(ECO_FLOW)/fec_pool/route/patch.inputs.sha256 | eco-links
	@echo "functional ECO of fec_pool, log in $(@D)/route.log"
	@$(call FLOW_ENV,fec_pool) FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/fec_pool/final/final.odb \
	  ECO_PATCH=$(@D)/patch.tsv ECO_SPARES=$(FLOW_BUILD)/fec_pool/place/spares.tsv \
	  ECO_CHAINS=$(FLOW_BUILD)/fec_pool/place/chains.txt \
	  $(TIMED) -o $(@D)/time.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	  -log $(@D)/route.log flow/eco_patch.tcl > /dev/null \
	  || { grep -B2 -A2 -i error $(@D)/route.log | tail -20; exit 1; }
	@mkdir -p $(ECO_FLOW)/fec_pool/place
	@cp $(@D)/chains.txt $(ECO_FLOW)/fec_pool/place/chains.txt
	@grep "^eco patch" $(@D)/route.log; cat $(@D)/time.txt; head -1 $(@D)/timing.txt

# Repair, final stage and timing sessions of the ECO, by the flow's own
# stages in the ECO build, then the [frozen] except list. The GDS needs the
# partitions' GDS of the release 1.1 build.
eco-layout: eco-patch
	@$(ECO_MAKE) timing-fec_pool
	@python3 scripts/eco_except.py --start $(FLOW_BUILD)/fec_pool/final/final.def \
	  --final $(ECO_FLOW)/fec_pool/final/final.def --record $(ECO_FLOW)/fec_pool/route/patch_record.tsv \
	  --out $(ECO_FLOW)/fec_pool/final/frozen_except.toml
eco-final: eco-layout $(foreach p,$(FLOW_PARTITIONS),gds-$(p))
	@$(ECO_MAKE) gds-fec_pool
endif
