# SIGN-OFF CHECKS OF OUR OWN
# Each target prints one line for every figure it finds and a FAIL line for each
# miss, and exits non-zero on a miss or on anything that it could not run.

CHECKS := $(BUILD)/checks
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_MODELS := tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v

# Netlists, and the parasitics that the sign-off run extracts, by level
CHECK_SLICE_SYNTH ?= $(BUILD)/hhd_slice/1_synth/synth.v
CHECK_TOP_SYNTH ?= $(BUILD)/hhd_top/1_synth/synth.v
CHECK_SLICE_FINAL ?= $(BUILD)/hhd_slice/final/final.v
CHECK_TOP_FINAL ?= $(BUILD)/hhd_top/final/final.v
CHECK_SLICE_SPEF ?= $(BUILD)/signoff/hhd_slice/parasitics
CHECK_TOP_SPEF ?= $(BUILD)/signoff/hhd_top/parasitics
CHECK_SDC ?= constraints
# A revision with constraints of its own names them by a suffix (_d0).
CHECK_SDC_SUFFIX ?=

.PHONY: checks scan-shift xcheck clock-report vt-share flat-timing

# $(1): file that must exist, $(2): check
define need
test -f $(1) || { echo "FAIL $(2): no file $(1)"; exit 1; }
endef

# $(1): folder, $(2): netlists whose physical cells need empty models
define cell_models
python3 scripts/cell_models.py -o $(1)/cells.v $(addprefix --netlist ,$(2)) $(addprefix --defined ,$(MACRO_MODELS)) \
  $(CHECK_LIBERTY) > $(1)/cells.log
endef

# SCAN SHIFT
# The chains are traced in the netlist for their lengths and polarity, and the
# simulation then shifts a pattern through each of them.
# $(1): level, $(2): short name, $(3): netlists, $(4): defines
define scan_shift
scan-shift-$(2):
	@$(foreach netlist,$(3),$(call need,$(netlist),scan shift $(1));)
	@mkdir -p $(CHECKS)/$(1)/scan
	@$(call cell_models,$(CHECKS)/$(1)/scan,$(3))
	@python3 scripts/scan_shift.py --top $(1) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  --header $(CHECKS)/$(1)/scan/scan_chains.svh $(3) > $(CHECKS)/$(1)/scan/chains.log 2>&1; status=$$$$?; \
	  cat $(CHECKS)/$(1)/scan/chains.log; \
	  test $$$$status -eq 0 || { echo "FAIL scan shift $(1): the chains do not trace"; exit 1; }
	@$(call simulate,scan_shift_tb,$(4),$(CHECKS)/$(1)/scan,$(CHECKS)/$(1)/scan/cells.v $(MACRO_MODELS) $(3) \
	  scripts/scan_shift.sv,$(CHECKS)/$(1)/scan/simulation.log); status=$$$$?; \
	  grep -E '^(chain|FAIL)' $(CHECKS)/$(1)/scan/simulation.log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(CHECKS)/$(1)/scan/simulation.log; then \
	    echo "FAIL scan shift $(1) (simulation.log)"; exit 1; fi
	@echo "scan shift $(1): PASS"
.PHONY: scan-shift-$(2)
endef

# The shift opens every clock gate, so SCAN_MODE leaves out the macro models' check of clock
# edges without an access.
$(eval $(call scan_shift,hhd_slice,slice,$(CHECK_SLICE_FINAL),DUT=hhd_slice SCAN_MODE))
$(eval $(call scan_shift,hhd_top,top,$(CHECK_TOP_FINAL) $(CHECK_SLICE_FINAL),DUT=hhd_top AXI_CLOCK SCAN_MODE))
scan-shift: scan-shift-slice scan-shift-top

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# A top netlist without the slice's module gets the slice's netlist of the same
# stage.
# $(1): level, $(2): short name, $(3): view, $(4): sources, $(5): defines
define xcheck
xcheck-$(2)-$(3):
	@$(foreach source,$(filter %.v,$(4)),$(call need,$(source),xcheck $(1) $(3));)
	@mkdir -p $(CHECKS)/$(1)/xcheck_$(3)
	@$(call cell_models,$(CHECKS)/$(1)/xcheck_$(3),$(filter %.v,$(4)))
	@$(call simulate,xcheck_tb,$(5),,$(CHECKS)/$(1)/xcheck_$(3)/cells.v $(MACRO_MODELS) $(4) scripts/xcheck.sv,\
	  $(CHECKS)/$(1)/xcheck_$(3)/simulation.log); status=$$$$?; \
	  grep -E '^(FAIL|[a-z_]+: [0-9]+ of)' $(CHECKS)/$(1)/xcheck_$(3)/simulation.log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(CHECKS)/$(1)/xcheck_$(3)/simulation.log; then \
	    echo "FAIL xcheck $(1) $(3) (simulation.log)"; exit 1; fi
	@echo "xcheck $(1) $(3): PASS"
.PHONY: xcheck-$(2)-$(3)
endef

# A revision whose RTL is a patched copy names its folder.
CHECK_RTL_DIR ?= $(RTL_DIR)
RTL_SOURCES = $(CHECK_RTL_DIR)/ $(CHECK_RTL_DIR)/hhd_pkg.sv $(CHECK_RTL_DIR)/$(1).sv
slice_stage = $(if $(shell grep -qs '^module hhd_slice' $(1) || echo missing),$(2))
$(eval $(call xcheck,hhd_slice,slice,rtl,$(call RTL_SOURCES,hhd_slice),SLICE))
$(eval $(call xcheck,hhd_top,top,rtl,$(call RTL_SOURCES,hhd_top),))
$(eval $(call xcheck,hhd_slice,slice,synth,$(CHECK_SLICE_SYNTH),SLICE))
$(eval $(call xcheck,hhd_top,top,synth,$(CHECK_TOP_SYNTH) $(call slice_stage,$(CHECK_TOP_SYNTH),$(CHECK_SLICE_SYNTH)),))
$(eval $(call xcheck,hhd_slice,slice,final,$(CHECK_SLICE_FINAL),SLICE))
$(eval $(call xcheck,hhd_top,top,final,$(CHECK_TOP_FINAL) $(call slice_stage,$(CHECK_TOP_FINAL),$(CHECK_SLICE_FINAL)),))
xcheck: $(foreach level,slice top,$(foreach view,rtl synth final,xcheck-$(level)-$(view)))

# FLAT TIMING
# The top with the slice's netlist and parasitics in all six placements, one
# session for each mode and corner.
flat-timing:
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  reports=$(CHECKS)/flat_timing/$$mode/$$corner; mkdir -p $$reports; \
	  MODE=$$mode CORNER=$$corner REPORT_DIR=$$reports SDC=$(CHECK_SDC)/hhd_top$(CHECK_SDC_SUFFIX).$$mode.sdc \
	    TOP_NETLIST=$(CHECK_TOP_FINAL) SLICE_NETLIST=$(CHECK_SLICE_FINAL) \
	    TOP_SPEF=$(CHECK_TOP_SPEF)/$$corner.spef SLICE_SPEF=$(CHECK_SLICE_SPEF)/$$corner.spef \
	    $(TIMING) scripts/flat_timing.tcl > $$reports/timing.log 2>&1 || failed=1; \
	  grep -E '^(flat timing|FAIL)' $$reports/timing.log; \
	  grep -qE "^(flat timing|FAIL flat timing) $$mode $$corner" $$reports/timing.log || \
	    { echo "FAIL flat timing $$mode $$corner: the session did not finish ($$reports/timing.log)"; failed=1; }; \
	done; done; \
	exit $$failed

# CLOCK REPORT
# Clock tree slew at every corner in both modes, and at the top the clock skew of
# every path between aclk and clk registers. CROSSING_SKEW_LIMIT (ps) holds that
# skew at SS and FF where it is set; without it the skew is only reported.
CROSSING_SKEW_LIMIT ?=
# $(1): level, $(2): short name, $(3): netlist and parasitics
define clock_report
clock-report-$(2):
	@failed=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  reports=$(CHECKS)/$(1)/clocks/$$$$mode/$$$$corner; mkdir -p $$$$reports; rm -f $$$$reports/clock.rpt; \
	  LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner REPORT_DIR=$$$$reports SDC=$(CHECK_SDC)/$(1)$(CHECK_SDC_SUFFIX).$$$$mode.sdc $(3) \
	    CROSSING_SKEW_LIMIT=$(CROSSING_SKEW_LIMIT) \
	    $(TIMING) scripts/clock_report.tcl > $$$$reports/clock.log 2>&1 || failed=1; \
	  if [ -f $$$$reports/clock.rpt ]; then cat $$$$reports/clock.rpt; fi; \
	  grep -E '^FAIL' $$$$reports/clock.log; \
	  grep -q '^clock pin slew' $$$$reports/clock.rpt 2>/dev/null || \
	    { echo "FAIL clock report $(1) $$$$mode $$$$corner: the session did not finish ($$$$reports/clock.log)"; failed=1; }; \
	done; done; \
	exit $$$$failed
.PHONY: clock-report-$(2)
endef

$(eval $(call clock_report,hhd_slice,slice,NETLIST=$(CHECK_SLICE_FINAL) SPEF=$(CHECK_SLICE_SPEF)/$$$$corner.spef))
$(eval $(call clock_report,hhd_top,top,NETLIST=$(CHECK_TOP_FINAL) SPEF=$(CHECK_TOP_SPEF)/$$$$corner.spef \
  SLICE_NETLIST=$(CHECK_SLICE_FINAL) SLICE_SPEF=$(CHECK_SLICE_SPEF)/$$$$corner.spef))
clock-report: clock-report-slice clock-report-top

# SHIFT-ONLY HOLD CELLS
# Every buffer and delay cell of each level's final netlist outside the clock
# trees, classed by what it feeds: scan shift alone, the function alone or both.
# With a reference count for a level (such as A0's shift-only figure), its
# shift-only cells may be at most SHIFT_HOLD_SHARE of it.
SHIFT_HOLD_SLICE_REFERENCE ?=
SHIFT_HOLD_TOP_REFERENCE ?=
SHIFT_HOLD_SHARE ?= 0.5
# $(1): level, $(2): short name, $(3): netlist, $(4): variable with the reference
define shift_hold
shift-hold-$(2):
	@$(call need,$(3),shift hold $(1))
	@mkdir -p $(CHECKS)/$(1)/shift_hold
	@python3 scripts/shift_hold.py --top $(1) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  --list $(CHECKS)/$(1)/shift_hold/classes.txt \
	  $$(if $$($(4)),--reference $$($(4)) --share $$(SHIFT_HOLD_SHARE)) $(3)
.PHONY: shift-hold-$(2)
endef

$(eval $(call shift_hold,hhd_slice,slice,$(CHECK_SLICE_FINAL),SHIFT_HOLD_SLICE_REFERENCE))
$(eval $(call shift_hold,hhd_top,top,$(CHECK_TOP_FINAL),SHIFT_HOLD_TOP_REFERENCE))
shift-hold: shift-hold-slice shift-hold-top
.PHONY: shift-hold

# THRESHOLD SHARE
vt-share-slice:
	@tclsh scripts/vt_share.tcl hhd_slice $(CHECK_SLICE_FINAL)
vt-share-top:
	@tclsh scripts/vt_share.tcl hhd_top $(CHECK_TOP_FINAL)
vt-share: vt-share-slice vt-share-top
.PHONY: vt-share-slice vt-share-top

# HEADER TO COUNTER WRITE
# One header after reset, timed from the top's input register to the first
# counter write in each slice; slice 5 must write within 9 edges.
header-latency:
	@mkdir -p $(CHECKS)/hhd_top/header_latency
	@$(call cell_models,$(CHECKS)/hhd_top/header_latency,)
	@$(call simulate,header_latency_tb,,,$(CHECKS)/hhd_top/header_latency/cells.v $(MACRO_MODELS) \
	  $(call RTL_SOURCES,hhd_top) scripts/header_latency.sv,$(CHECKS)/hhd_top/header_latency/simulation.log); \
	  status=$$?; grep -E '^(FAIL|slice|header latency)' $(CHECKS)/hhd_top/header_latency/simulation.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^header latency: PASS' $(CHECKS)/hhd_top/header_latency/simulation.log; then \
	    echo "FAIL header latency (simulation.log)"; exit 1; fi
.PHONY: header-latency

checks: scan-shift xcheck flat-timing clock-report vt-share header-latency
