# The project's own checks of what sign-off does not measure, on the final
# layouts in $(FLOW_BUILD) and the whole sign-off runs of every level

FLOW_BUILD ?= build/flow
BANK_LIB ?= build/views/fakeregfile_64x64.lib
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 2
SIGNOFF_SUFFIX ?= .full
signoff_report = $(or $(SIGNOFF_REPORT_$(1)),build/signoff/$(1)$(SIGNOFF_SUFFIX)/report.json)

# Limits of the specification
SLVT_LIMIT := 32
PORT_CLOCK_SKEW_PCT := 5
VDD_DROP_LIMIT := 3.0

.PHONY: own-checks own-checks-selftest check-slvt check-port-clocks check-ir-split check-scan-shift check-four-state

# Every check runs, and any failure fails the target
own-checks:
	@status=0; \
	for check in slvt port-clocks ir-split scan-shift four-state; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

own-checks-selftest:
	python3 -m pytest -q tests/test_own_checks.py

# SLVT share of cells, each level and the whole pool (four decoder copies)
SLVT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  views/thermal_sensor.lef $(FLOW_BUILD)/fec_decoder/abstract/fec_decoder.lef $(FLOW_BUILD)/fec_window/abstract/fec_window.lef
check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/check_slvt.py --limit $(SLVT_LIMIT) --lef $(SLVT_LEFS) \
	  --level fec_decoder $(FLOW_BUILD)/fec_decoder/final/final.def 4 \
	  --level fec_window $(FLOW_BUILD)/fec_window/final/final.def 1 \
	  --level fec_pool $(FLOW_BUILD)/fec_pool/final/final.def 1 \
	  --report $(CHECKS_BUILD)/slvt.tsv

# Clocks and budgets at the partition ports, flat, at the slow and fast corners
FLAT_INPUTS = $(foreach level,fec_decoder fec_window fec_pool,$(FLOW_BUILD)/$(level)/final/final.v $(FLOW_BUILD)/$(level)/final/final.spef)
$(foreach corner,ss ff,$(CHECKS_BUILD)/port_clocks_$(corner).inputs.sha256): \
    scripts/check_port_clocks.tcl $(FLAT_INPUTS) $(BANK_LIB) $(SENSOR_VIEWS) $(call level_constraints,fec_pool)
$(CHECKS_BUILD)/port_clocks_%.tsv: $(CHECKS_BUILD)/port_clocks_%.inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@.part
	@CORNER=$$(echo $* | tr a-z A-Z) FLOW_BUILD=$(FLOW_BUILD) BANK_LIB=$(BANK_LIB) THREADS=$(CHECK_THREADS) OUT=$@.part \
	  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS_BUILD)/port_clocks_$*.log \
	  scripts/check_port_clocks.tcl > /dev/null 2>&1 && test -s $@.part \
	  || { echo "FAIL port_clocks: the timer stopped at corner $*, log in $(CHECKS_BUILD)/port_clocks_$*.log"; exit 1; }
	@mv $@.part $@
check-port-clocks: $(CHECKS_BUILD)/port_clocks_ss.tsv $(CHECKS_BUILD)/port_clocks_ff.tsv
	@python3 scripts/check_port_clocks.py $^ --budgets $(BUDGET_TABLE) \
	  --instance 'u_decoder_*=fec_decoder' --instance u_window=fec_window \
	  --skew-pct $(PORT_CLOCK_SKEW_PCT) --report $(CHECKS_BUILD)/port_clocks.txt

# Static drop summed over the top and its worst partition
check-ir-split:
	@python3 scripts/check_ir_split.py --top fec_pool $(call signoff_report,fec_pool) \
	  --partition fec_decoder $(call signoff_report,fec_decoder) \
	  --partition fec_window $(call signoff_report,fec_window) \
	  --whole VDD $(VDD_DROP_LIMIT)

# Scan shift through every chain of each level's final netlist, the top with
# its partitions' netlists
scan_netlists_fec_decoder = $(FLOW_BUILD)/fec_decoder/final/final.v
scan_netlists_fec_window = $(FLOW_BUILD)/fec_window/final/final.v
scan_netlists_fec_pool = $(FLOW_BUILD)/fec_pool/final/final.v $(scan_netlists_fec_decoder) $(scan_netlists_fec_window)
check-scan-shift:
	@status=0; \
	for level in fec_decoder fec_window fec_pool; do \
	  case $$level in \
	    fec_decoder) netlists="$(scan_netlists_fec_decoder)";; \
	    fec_window) netlists="$(scan_netlists_fec_window)";; \
	    fec_pool) netlists="$(scan_netlists_fec_pool)";; \
	  esac; \
	  python3 scripts/scan_shift.py $$netlists --top $$level --out $(CHECKS_BUILD)/scan/$$level \
	    --stitch-report $(FLOW_BUILD)/$$level/place/chains.txt || status=1; \
	done; \
	exit $$status

# No control output unknown after reset, on the RTL and on the final netlists
check-four-state:
	@python3 scripts/four_state.py --out $(CHECKS_BUILD)/four_state/rtl $(if $(RTL_ROOT),--rtl-root $(RTL_ROOT))
	@python3 scripts/four_state.py --out $(CHECKS_BUILD)/four_state/final \
	  $(foreach level,fec_decoder fec_window fec_pool,--netlist $(level)=$(FLOW_BUILD)/$(level)/final/final.v)
