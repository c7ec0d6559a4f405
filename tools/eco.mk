# Functional ECO of the top (gatesyn and laypnr): synthesis of the patched
# RTL in $(ECO_SRC), the patch written from that netlist, and the ECO stage on
# release 1.1's final database. The partitions are reused from $(FLOW_BUILD)
# through links in $(ECO_FLOW), and the later stages run there with those
# links and the ECO database taken as they stand (make -o).

ECO_FLOW := $(ECO_BUILD)/flow
eco_rtl_files := $(addprefix $(ECO_SRC)/,$(filter-out rtl/macro/%,\
  $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fec_pool.json)))
ECO_KEEP = $(foreach p,$(FLOW_PARTITIONS),-o $(ECO_FLOW)/$(p)/final/final.odb -o $(ECO_FLOW)/$(p)/final/final.gds \
  -o $(ECO_FLOW)/$(p)/abstract/$(p).lef) -o $(ECO_FLOW)/fec_pool/eco/eco.odb
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_BUILD)/checks RTL_ROOT=$(ECO_SRC)/ $(ECO_KEEP)

.PHONY: eco-synth eco-links
eco-synth: $(ECO_FLOW)/fec_pool/synth/netlist.v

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
endif
