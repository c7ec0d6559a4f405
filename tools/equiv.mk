# Equivalence of each level's final netlist with its RTL in eqcheck:
# make equiv-fec_decoder, equiv-fec_window, equiv-fec_pool. Each proof
# writes into $(FLOW_BUILD)/LEVEL/equiv/ and passes on exit 0 alone.

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1500

equiv_clocks_fec_decoder := clk
equiv_clocks_fec_window := clk
equiv_clocks_fec_pool := clk sensor_clk
equiv_blackboxes_fec_pool := $(FLOW_PARTITIONS)

EQUIV_SCRIPTS := tools/eqcheck/prove.sh tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py

# The banks, the sensor and, at the top, the partitions are compared at their
# pins. Scan outputs leave both designs, and scan_en is held low, because the
# RTL ties scan_out to zero and the chains exist only in layout.
equiv_env = LEVEL=$(1) EQUIV_NETLIST=$(2) EQUIV_OUT=$(3) \
  EQUIV_STAGES=$(FLOW_BUILD)/$(1)/synth/stages EQUIV_LIBS="$(synth_libs_$(1))" \
  EQUIV_FILES="$(call flow_rtl,$(1))" EQUIV_BLACKBOXES="$(equiv_blackboxes_$(1))" \
  EQUIV_REMOVE_PORTS=scan_out EQUIV_CLOCKS="$(equiv_clocks_$(1))" EQUIV_CONSTANTS="scan_en: 0" \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): $(FLOW_BUILD)/$(1)/equiv/verdict.txt
$(FLOW_BUILD)/$(1)/equiv/equiv.inputs.sha256: $(FLOW_BUILD)/$(1)/final/final.odb $(EQUIV_SCRIPTS) $(wildcard $(call flow_rtl,$(1)))
$(FLOW_BUILD)/$(1)/equiv/verdict.txt: $(FLOW_BUILD)/$(1)/equiv/equiv.inputs.sha256
	@echo "equivalence of $(1), log in $$(@D)/run.log"
	@$(call equiv_env,$(1),$(FLOW_BUILD)/$(1)/final/final.v,$$(@D)) bash tools/eqcheck/prove.sh
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call equiv_level,$(level))))

# The proof must find a fault: one AND gate of the top's netlist becomes an OR
# gate, and only a verdict of not equivalent (exit 1) passes this test
EQUIV_SELFTEST := $(FLOW_BUILD)/fec_pool/equiv_selftest
.PHONY: equiv-selftest
equiv-selftest: $(FLOW_BUILD)/fec_pool/final/final.odb $(EQUIV_SCRIPTS)
	@mkdir -p $(EQUIV_SELFTEST)
	@grep -q ' AND2x2_ASAP7_75t_R ' $(FLOW_BUILD)/fec_pool/final/final.v \
	  || { echo "FAIL equivalence self-test: no AND gate to change"; exit 1; }
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(FLOW_BUILD)/fec_pool/final/final.v > $(EQUIV_SELFTEST)/damaged.v
	@$(call equiv_env,fec_pool,$(EQUIV_SELFTEST)/damaged.v,$(EQUIV_SELFTEST)/proof) \
	  bash tools/eqcheck/prove.sh > $(EQUIV_SELFTEST)/prove.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q NOT-EQUIVALENT $(EQUIV_SELFTEST)/proof/verdict.failed; then \
	    echo "PASS equivalence self-test: $$(head -1 $(EQUIV_SELFTEST)/proof/verdict.failed)"; \
	  else \
	    echo "FAIL equivalence self-test: the damaged netlist gave exit $$status"; cat $(EQUIV_SELFTEST)/prove.log; exit 1; \
	  fi
