PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
# Largest distance from a design cell to a spare group, in um (specification, Spare cells)
SPARE_REACH ?= 25
BUILD := build
RTL_DIR := rtl
SLICE_LIB_DIR := $(BUILD)/hhd_slice/views
export PLATFORM_DIR RTL_DIR THREADS SLICE_LIB_DIR

include tools/tools.mk

.PHONY: all slice top ci-flow check-floorplan ci-equivalence clean FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage depends on stamps of its scripts and sources rather than on the files, so
# a fresh checkout with an old build folder redoes only what really changed.
STAMPS := $(BUILD)/stamps
STAMP := scripts/stamp.sh
FORCE:

# The RTL files of a level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

all: slice top

# FLOW BY LEVEL AND STAGE
# Each stage reads the database of the one before and writes its own in a folder
# of the level, with a DEF beside it for the open tools and the sign-off checks.
#   1_synth      synth.v
#   2_floorplan  floorplan.odb (outline, macros, pins, taps), power.odb, scan.odb
#   3_place      placed.odb
#   4_cts        cts.odb
#   5_route      routed.odb
#   final        final.odb, final.def, final.gds
#   views        LEF and Liberty of the slice for the top

# Scripts behind each later stage, besides the level's own settings
# (LEVEL stands for the level's settings folder)
STAGE_FILES_floorplan = flow/floorplan.tcl flow/LEVEL/floorplan.tcl flow/LEVEL/pins.tcl flow/LEVEL/straps.tcl
STAGE_FILES_power = flow/power.tcl flow/LEVEL/power.tcl flow/LEVEL/straps.tcl
STAGE_FILES_scan = flow/scan.tcl flow/stitch.tcl flow/LEVEL/scan.tcl flow/spares.tcl flow/fixed_spots.tcl
STAGE_FILES_place = flow/place.tcl flow/LEVEL/place.tcl flow/revision_cells.tcl flow/fixed_spots.tcl
STAGE_FILES_cts = flow/cts.tcl flow/LEVEL/cts.tcl flow/LEVEL/trees.tcl flow/LEVEL/aclk_replica.tcl flow/LEVEL/aclk_pairs.tcl flow/restitch.tcl
STAGE_FILES_route = flow/route.tcl flow/LEVEL/route.tcl
STAGE_FILES_finish = flow/finish.tcl
STAGE_FILES_stream = flow/stream.py

# $(1): level, $(2): short name for the targets, $(3): name of its folder and
# constraints, $(4): RTL folder, $(5): slice views for the top, $(6): revision
# after A0, whose settings the stages add to the level's (flow/LEVEL/REVISION)
define level_flow
$(3)_DIR := $(BUILD)/$(3)
$(3)_ENV = LEVEL=$(1) BUILD_DIR=$$($(3)_DIR) SDC=constraints/$(3).func.sdc \
  SLICE_LEF=$(5)/hhd_slice.lef SLICE_LIB_DIR=$(5)$(if $(6), REVISION=$(6))
$(3)_SDC := constraints/$(3).func.sdc constraints/$(1).budgets.sdc
$(3)_STEP = mkdir -p $$($(3)_DIR)/logs && $$($(3)_ENV) $$(LAYOUT) flow/$$(1).tcl > $$($(3)_DIR)/logs/$$(1).log 2>&1 \
  || (tail -30 $$($(3)_DIR)/logs/$$(1).log; false)

$(STAMPS)/$(3)_synth: FORCE
	@$(STAMP) $$@ $$(call design_files,$(1)) $$($(3)_SDC) tools/synth.tcl $(if $(6),revisions/$(6)_revision_id.patch)
$(STAMPS)/$(3)_%: FORCE
	@$(STAMP) $$@ $$(wildcard $$(subst LEVEL,$(1),$$(STAGE_FILES_$$*)) $(if $(6),flow/$(1)/$(6)/$$*.tcl)) \
	  flow/libraries.tcl $$($(3)_SDC)

$$($(3)_DIR)/1_synth/synth.v: $(STAMPS)/$(3)_synth | $(4)/hhd_pkg.sv
	mkdir -p $$(@D)
	SLICE_LIB_DIR=$(5) RTL_DIR=$(4) $$(SYNTHESIS) $(1) constraints/$(3).func.sdc $$(@D) $(4)/hhd_pkg.sv $(4)/$(1).sv \
	  > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	grep -E 'FLOW-04[012]' $$(@D)/synth.log

$$($(3)_DIR)/1_synth/by_unit/cells_by_unit.rpt: $$($(3)_DIR)/1_synth/synth.v
	mkdir -p $$(@D)
	SLICE_LIB_DIR=$(5) RTL_DIR=$(4) SYNTH_BY_UNIT=1 $$(SYNTHESIS) $(1) constraints/$(3).func.sdc $$(@D) \
	  $(4)/hhd_pkg.sv $(4)/$(1).sv > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

$$($(3)_DIR)/2_floorplan/floorplan.odb: $$($(3)_DIR)/1_synth/synth.v $(STAMPS)/$(3)_floorplan
	$$(call $(3)_STEP,floorplan)
$$($(3)_DIR)/2_floorplan/power.odb: $$($(3)_DIR)/2_floorplan/floorplan.odb $(STAMPS)/$(3)_power
	$$(call $(3)_STEP,power)
$$($(3)_DIR)/2_floorplan/scan.odb: $$($(3)_DIR)/2_floorplan/power.odb $(STAMPS)/$(3)_scan
	$$(call $(3)_STEP,scan)
$$($(3)_DIR)/3_place/placed.odb: $$($(3)_DIR)/2_floorplan/scan.odb $(STAMPS)/$(3)_place
	$$(call $(3)_STEP,place)
$$($(3)_DIR)/4_cts/cts.odb: $$($(3)_DIR)/3_place/placed.odb $(STAMPS)/$(3)_cts
	$$(call $(3)_STEP,cts)
$$($(3)_DIR)/5_route/routed.odb: $$($(3)_DIR)/4_cts/cts.odb $(STAMPS)/$(3)_route
	$$(call $(3)_STEP,route)
$$($(3)_DIR)/final/final.odb: $$($(3)_DIR)/5_route/routed.odb $(STAMPS)/$(3)_finish
	$$(call $(3)_STEP,finish)
$$($(3)_DIR)/final/final.gds: $$($(3)_DIR)/final/final.odb $(STAMPS)/$(3)_stream
	$$(KLAYOUT) -zz -rd def_file=$$($(3)_DIR)/final/final.def -rd out=$$@ -rd level=$(1) \
	  -rd slice_gds=$(5)/../final/final.gds -rd slice_lef=$(5)/hhd_slice.lef -r flow/stream.py \
	  > $$($(3)_DIR)/logs/stream.log 2>&1

$(2)-synth: $$($(3)_DIR)/1_synth/synth.v
$(2)-units: $$($(3)_DIR)/1_synth/by_unit/cells_by_unit.rpt
$(2)-floorplan: $$($(3)_DIR)/2_floorplan/scan.odb
$(2)-place: $$($(3)_DIR)/3_place/placed.odb
$(2)-cts: $$($(3)_DIR)/4_cts/cts.odb
$(2)-route: $$($(3)_DIR)/5_route/routed.odb
$(2)-final: $$($(3)_DIR)/final/final.gds
$(2)-picture: $$($(3)_DIR)/3_place/placed.odb
	LEVEL=$(1) DEF=$$($(3)_DIR)/3_place/placed.def IMAGE=$$($(3)_DIR)/3_place/placed.png \
	  SLICE_LEF=$(5)/hhd_slice.lef $$(IMAGE) flow/picture.tcl > $$($(3)_DIR)/logs/picture.log 2>&1
$(2)-check: $$($(3)_DIR)/3_place/placed.odb
	$$($(3)_ENV) $(if $(6),SPARE_REACH=$$(SPARE_REACH) SLICE_DEF=$(5)/../final/final.def) $$(LAYOUT) scripts/check_floorplan.tcl
$(2)-spares: $$($(3)_DIR)/final/final.odb
	$$($(3)_ENV) CHECK_DB=$$< SPARE_REACH=$$(SPARE_REACH) $$(LAYOUT) scripts/spare_cells.tcl
$(2)-signal-layers: $$($(3)_DIR)/final/final.odb
	python3 scripts/signal_layers.py --lowest M2 $$($(3)_DIR)/final/final.def
.PHONY: $(2)-synth $(2)-units $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-picture $(2)-check
.PHONY: $(2)-spares $(2)-signal-layers
endef

$(eval $(call level_flow,hhd_slice,slice,hhd_slice,$(RTL_DIR),$(BUILD)/hhd_slice/views,))
$(eval $(call level_flow,hhd_top,top,hhd_top,$(RTL_DIR),$(BUILD)/hhd_slice/views,))

slice: slice-final slice-views
top: top-final

# SLICE VIEWS FOR THE TOP
# One session for each corner, from the constraints without port drivers.
SLICE_VIEWS := $(foreach corner,SS TT FF,$(hhd_slice_DIR)/views/hhd_slice_$(corner).lib)
$(STAMPS)/slice_views: FORCE
	@$(STAMP) $@ flow/views.tcl flow/libraries.tcl $(hhd_slice_SDC)
$(hhd_slice_DIR)/views/hhd_slice_%.lib: $(hhd_slice_DIR)/final/final.odb $(STAMPS)/slice_views
	mkdir -p $(@D)
	$(hhd_slice_ENV) NO_PORT_DRIVERS=1 CORNERS="$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) $*" \
	  $(LAYOUT) flow/views.tcl > $(hhd_slice_DIR)/logs/views_$*.log 2>&1 || (tail -30 $(hhd_slice_DIR)/logs/views_$*.log; false)
$(hhd_slice_DIR)/views/hhd_slice.lef: $(hhd_slice_DIR)/views/hhd_slice_SS.lib
slice-views: $(SLICE_VIEWS)
.PHONY: slice-views

$(hhd_top_DIR)/1_synth/synth.v: $(SLICE_VIEWS) $(hhd_slice_DIR)/views/hhd_slice.lef

clean:
	rm -rf $(BUILD)/hhd_slice $(BUILD)/hhd_top

# SIGN-OFF AND CI TARGETS
include tools/simulation.mk
include mk/checks.mk
include mk/handoff.mk
include mk/proofs.mk

.PHONY: ci signoff release signoff-slice signoff-top cases model-test model-collision handoff

# CI: function checks, the slice through global placement, equivalence, early sign-off
ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# COUNTER RAM MODEL: ITS COLLISION CHECK
# A directed run of the model alone (tests/models/regfile_collision_tb.sv) at A0's,
# B0's and C0's periods, in the four-state simulator and in Verilator (two-state, as
# sign-off runs the bench), each with the timescale that sign-off gives the model.
# The model must pass at every period. Two bad inputs must fail: the model as it was
# before its edge times took $$realtime (rebuilt by tests/models/whole_ns.sed and held
# to that file's SHA-256), at 909.09 ps, and a model that never gives X, at any period.
REGFILE_CHECK := $(BUILD)/checks/regfile_collision
REGFILE_PERIODS := 1.0416 1.0 0.90909
REGFILE_WHOLE_NS_SHA256 := ef4618235fbe58d1f847d42a31326aaa9457696e8bab180df49eb97bb446fd72
REGFILE_SOURCES := tests/models/regfile_model.sv tests/models/regfile_collision_tb.sv
# $(1): model folder, $(2): period in ns, $(3): log, $(4): pass or fail, as expected
define regfile_run
if $(call simulate,regfile_collision_tb,,$(1),$(REGFILE_SOURCES) +period_ns=$(2),$(3).4state.log); \
  then four=pass; else four=fail; fi; \
test -x $(1).obj/sim || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -DTWO_STATE --x-assign unique --x-initial unique --Mdir $(1).obj -o sim \
  --top-module regfile_collision_tb -I$(1) $(REGFILE_SOURCES) > $(1).build.log 2>&1 \
  || { echo "FAIL model-collision: $(1).build.log"; exit 1; }; \
if $(1).obj/sim +verilator+seed+1 +period_ns=$(2) > $(3).2state.log 2>&1; then two=pass; else two=fail; fi; \
grep -q 'regfile collision: \(PASS\|FAIL\)' $(3).4state.log || four=error; \
grep -q 'regfile collision: \(PASS\|FAIL\)' $(3).2state.log || two=error; \
echo "model-collision: $(notdir $(1)) at $(2) ns: four-state $$four ($$(grep -c MISS $(3).4state.log) misses), two-state $$two ($$(grep -c MISS $(3).2state.log) misses), expected $(4)"; \
[ $$four = $(4) ] && [ $$two = $(4) ] || { echo "FAIL model-collision: $(notdir $(1)) at $(2) ns"; failed=1; };
endef

model-collision:
	@rm -rf $(REGFILE_CHECK) && mkdir -p $(REGFILE_CHECK)/model $(REGFILE_CHECK)/whole_ns $(REGFILE_CHECK)/no_collision
	@cp tb/models/fakeregfile_128x64.v $(REGFILE_CHECK)/model/
	@sed -f tests/models/whole_ns.sed tb/models/fakeregfile_128x64.v > $(REGFILE_CHECK)/whole_ns/fakeregfile_128x64.v
	@sed -f tests/models/no_collision.sed tb/models/fakeregfile_128x64.v > $(REGFILE_CHECK)/no_collision/fakeregfile_128x64.v
	@echo "$(REGFILE_WHOLE_NS_SHA256)  $(REGFILE_CHECK)/whole_ns/fakeregfile_128x64.v" | sha256sum -c --quiet \
	  || { echo "FAIL model-collision: the rebuilt earlier model is not the one before the fix"; exit 1; }
	@cmp -s tb/models/fakeregfile_128x64.v $(REGFILE_CHECK)/no_collision/fakeregfile_128x64.v \
	  && { echo "FAIL model-collision: tests/models/no_collision.sed changed nothing"; exit 1; }; \
	failed=0; \
	$(foreach period,$(REGFILE_PERIODS),$(call regfile_run,$(REGFILE_CHECK)/model,$(period),$(REGFILE_CHECK)/model_$(period),pass)) \
	$(call regfile_run,$(REGFILE_CHECK)/whole_ns,0.90909,$(REGFILE_CHECK)/whole_ns_0.90909,fail) \
	$(call regfile_run,$(REGFILE_CHECK)/whole_ns,1.0,$(REGFILE_CHECK)/whole_ns_1.0,pass) \
	$(call regfile_run,$(REGFILE_CHECK)/no_collision,1.0416,$(REGFILE_CHECK)/no_collision_1.0416,fail) \
	[ $$failed = 0 ] && echo "model-collision: passed" || { echo "FAIL model-collision"; exit 1; }

# Whole sign-off of every level. A whole run waits for one of SIGNOFF_SLOTS
# slots, so at most two go side by side, each on SIGNOFF_CORES cores and together
# in about 25 GB, while layouts and checks go on. On 7 cores a run takes about
# 1.5 times as long as on 15, so two at once gain about a third.
# SIGNOFF_FLAGS=--release makes each whole run a release run (make release).
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_SLOTS ?= 2
SIGNOFF_RUN = scripts/signoff_slot.sh $(BUILD) $(SIGNOFF_SLOTS) signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-slice: slice-final slice-views power-sources
	$(SIGNOFF_RUN) signoff/hhd_slice.toml

signoff-top: top-final power-sources
	$(SIGNOFF_RUN) signoff/hhd_top.toml

# The revisions in four parts: A0 of each level and its own checks, B0 and C0
# (each its two levels with their checks), and D0 with the metal-only D1 on its
# top. The round records and the comparison with release 1.1 follow B0 and C0.
signoff-a0:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) checks

signoff-revisions:
	$(MAKE) signoff-d0
	$(MAKE) signoff-d1

signoff-released:
	$(MAKE) signoff-a0
	$(MAKE) signoff-b0
	$(MAKE) signoff-c0
	$(MAKE) eco-record
	$(MAKE) released-layouts
.PHONY: signoff-a0 signoff-revisions signoff-released

# Every revision. Every layout that a part starts from is built first, A0 with
# its steppings beside D0, so that no two parts build the same file. The four
# parts then go side by side, with their whole runs in the order they ask.
signoff:
	$(MAKE) -j2 slice-final slice-views top-final slice-eco top-eco slice-c0 top-c0 slice-d0 top-d0
	$(MAKE) -j4 signoff-a0 signoff-b0 signoff-c0 signoff-revisions
	$(MAKE) eco-record
	$(MAKE) released-layouts

# A release: the same, with the release bars on each whole run. Each run
# compares its figures with runs/signoff.csv, which sign-off writes only in runs
# of their own (--record), never in a release run.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# RELEASED LAYOUTS
# A0, B0 and C0 rebuild byte for byte: their netlists and DEFs must match the
# checksums of release 1.1 (runs/release-1.1.rst).
released-layouts: slice-final top-final slice-eco top-eco slice-c0 top-c0
	sha256sum -c runs/release-1.1.sha256
.PHONY: released-layouts

# TIMING ECO STEPPINGS
# B0 runs the core clock at 1000 ps and C0 at 909.09 ps. Each level's B0 starts
# from its routed A0 database and C0 from its B0 database, and each writes its
# result in a folder of its own. The limits of both count against A0. The top is
# timed against the slice views of its own stepping and streamed with that GDS.
B0_PERIOD := 1000
C0_PERIOD := 909.09
ECO_SLICE_DIR := $(hhd_slice_DIR)/eco
ECO_TOP_DIR := $(hhd_top_DIR)/eco
C0_SLICE_DIR := $(hhd_slice_DIR)/eco_c0
C0_TOP_DIR := $(hhd_top_DIR)/eco_c0

STAGE_FILES_eco_b0 = flow/eco.tcl flow/eco_final.tcl flow/eco_changes.tcl flow/LEVEL/eco_b0.tcl flow/LEVEL/route.tcl
STAGE_FILES_eco_c0 = flow/eco.tcl flow/eco_final.tcl flow/eco_changes.tcl flow/LEVEL/eco_c0.tcl flow/LEVEL/route.tcl

# $(1): level, $(2): short name, $(3): stepping, $(4): period, $(5): folder,
# $(6): start database, $(7): the slice's folder of the stepping, $(8): reference state
define level_eco
$(1)_$(3)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) START_DB=$(6) ECO_DIR=$(5) CLOCK_PERIOD=$(4) FLOW_VT="L R SL" \
  SDC=constraints/$(1).func.sdc SLICE_LIB_DIR=$(7)/views ECO_SETTINGS=flow/$(1)/eco_$(3).tcl $(if $(strip $(8)),REFERENCE=$(strip $(8)))

$(5)/final/final.odb: $(6) $(8) $(STAMPS)/$(1)_eco_$(3)
	mkdir -p $(5)/logs
	$$($(1)_$(3)_ENV) $$(LAYOUT) flow/eco.tcl > $(5)/logs/eco.log 2>&1 || (tail -30 $(5)/logs/eco.log; false)
	$$($(1)_$(3)_ENV) $$(LAYOUT) flow/eco_final.tcl > $(5)/logs/eco_final.log 2>&1 \
	  || (tail -30 $(5)/logs/eco_final.log; false)
	cat $(5)/rounds.txt
$(5)/final/final.gds: $(5)/final/final.odb $(STAMPS)/$(1)_stream
	$$(KLAYOUT) -zz -rd def_file=$(5)/final/final.def -rd out=$$@ -rd level=$(1) \
	  -rd slice_gds=$(7)/final/final.gds -r flow/stream.py > $(5)/logs/stream.log 2>&1

$(2)-$(3)-equivalence: $(5)/final/final.odb
	tools/equivalence.sh $(1) $(5)/final/final.v $$($(1)_DIR)/1_synth/stages $(5)/equivalence

# Every round's netlist, and the result, against the A0 layout netlist
$(2)-$(3)-a0-equivalence: $(5)/final/final.odb
	@failed=0; \
	for netlist in $(5)/rounds/round_*.v $(5)/final/final.v; do \
	  test -f $$$$netlist || continue; \
	  tools/netlist_equivalence.sh $(1) $$($(1)_DIR)/final/final.v $$$$netlist \
	    $(5)/equivalence_a0/$$$$(basename $$$$netlist .v) $$(if $$(filter hhd_top,$(1)),$(7)/views/hhd_slice_SS.lib) || failed=1; \
	done; \
	exit $$$$failed
.PHONY: $(2)-$(3)-equivalence $(2)-$(3)-a0-equivalence
endef

$(eval $(call level_eco,hhd_slice,slice,b0,$(B0_PERIOD),$(ECO_SLICE_DIR),$(hhd_slice_DIR)/final/final.odb,$(ECO_SLICE_DIR),))
$(eval $(call level_eco,hhd_top,top,b0,$(B0_PERIOD),$(ECO_TOP_DIR),$(hhd_top_DIR)/final/final.odb,$(ECO_SLICE_DIR),))
$(eval $(call level_eco,hhd_slice,slice,c0,$(C0_PERIOD),$(C0_SLICE_DIR),$(ECO_SLICE_DIR)/final/final.odb,$(C0_SLICE_DIR),\
  $(ECO_SLICE_DIR)/reference.txt))
$(eval $(call level_eco,hhd_top,top,c0,$(C0_PERIOD),$(C0_TOP_DIR),$(ECO_TOP_DIR)/final/final.odb,$(C0_SLICE_DIR),\
  $(ECO_TOP_DIR)/reference.txt))
$(ECO_SLICE_DIR)/reference.txt: $(ECO_SLICE_DIR)/final/final.odb
$(ECO_TOP_DIR)/reference.txt: $(ECO_TOP_DIR)/final/final.odb

# Slice views of a stepping, one session for each corner as for A0
# $(1): folder, $(2): period
define eco_slice_views
$(1)/views/hhd_slice_%.lib: $(1)/final/final.odb $(STAMPS)/slice_views
	mkdir -p $$(@D)
	$$(hhd_slice_ENV) BUILD_DIR=$(1) CLOCK_PERIOD=$(2) NO_PORT_DRIVERS=1 \
	  CORNERS="$$(if $$(filter SS,$$*),slow,$$(if $$(filter FF,$$*),fast,typical)) $$*" \
	  $$(LAYOUT) flow/views.tcl > $(1)/logs/views_$$*.log 2>&1 || (tail -30 $(1)/logs/views_$$*.log; false)
$(1)/views/hhd_slice.lef: $(1)/views/hhd_slice_SS.lib
endef
$(eval $(call eco_slice_views,$(ECO_SLICE_DIR),$(B0_PERIOD)))
$(eval $(call eco_slice_views,$(C0_SLICE_DIR),$(C0_PERIOD)))

ECO_SLICE_VIEWS := $(foreach corner,SS TT FF,$(ECO_SLICE_DIR)/views/hhd_slice_$(corner).lib)
C0_SLICE_VIEWS := $(foreach corner,SS TT FF,$(C0_SLICE_DIR)/views/hhd_slice_$(corner).lib)
$(ECO_TOP_DIR)/final/final.odb: $(ECO_SLICE_VIEWS)
$(ECO_TOP_DIR)/final/final.gds: $(ECO_SLICE_DIR)/final/final.gds
$(C0_TOP_DIR)/final/final.odb: $(C0_SLICE_VIEWS)
$(C0_TOP_DIR)/final/final.gds: $(C0_SLICE_DIR)/final/final.gds

slice-eco: $(ECO_SLICE_DIR)/final/final.gds $(ECO_SLICE_VIEWS)
top-eco: $(ECO_TOP_DIR)/final/final.gds
slice-c0: $(C0_SLICE_DIR)/final/final.gds $(C0_SLICE_VIEWS)
top-c0: $(C0_TOP_DIR)/final/final.gds

# Checks of a stepping: flat timing of its netlists at its clock, and the Vt share
flat-timing-b0: slice-eco top-eco
	CLOCK_PERIOD=$(B0_PERIOD) $(MAKE) flat-timing CHECKS=$(BUILD)/checks/b0 \
	  CHECK_SLICE_FINAL=$(ECO_SLICE_DIR)/final/final.v CHECK_TOP_FINAL=$(ECO_TOP_DIR)/final/final.v \
	  CHECK_SLICE_SPEF=$(ECO_SLICE_DIR)/parasitics CHECK_TOP_SPEF=$(ECO_TOP_DIR)/parasitics
vt-share-b0: slice-eco top-eco
	$(MAKE) vt-share CHECK_SLICE_FINAL=$(ECO_SLICE_DIR)/final/final.v CHECK_TOP_FINAL=$(ECO_TOP_DIR)/final/final.v
flat-timing-c0: slice-c0 top-c0
	CLOCK_PERIOD=$(C0_PERIOD) $(MAKE) flat-timing CHECKS=$(BUILD)/checks/c0 \
	  CHECK_SLICE_FINAL=$(C0_SLICE_DIR)/final/final.v CHECK_TOP_FINAL=$(C0_TOP_DIR)/final/final.v \
	  CHECK_SLICE_SPEF=$(C0_SLICE_DIR)/parasitics CHECK_TOP_SPEF=$(C0_TOP_DIR)/parasitics
vt-share-c0: slice-c0 top-c0
	$(MAKE) vt-share CHECK_SLICE_FINAL=$(C0_SLICE_DIR)/final/final.v CHECK_TOP_FINAL=$(C0_TOP_DIR)/final/final.v

signoff-b0: slice-eco top-eco
	$(SIGNOFF_RUN) signoff/hhd_slice_b0.toml
	$(SIGNOFF_RUN) signoff/hhd_top_b0.toml
	$(MAKE) flat-timing-b0 vt-share-b0 slice-b0-equivalence b0-a0-equivalence

signoff-c0: slice-c0 top-c0
	$(SIGNOFF_RUN) signoff/hhd_slice_c0.toml
	$(SIGNOFF_RUN) signoff/hhd_top_c0.toml
	$(MAKE) flat-timing-c0 vt-share-c0 slice-c0-equivalence c0-a0-equivalence

b0-a0-equivalence: slice-b0-a0-equivalence top-b0-a0-equivalence
c0-a0-equivalence: slice-c0-a0-equivalence top-c0-a0-equivalence
eco-a0-equivalence: b0-a0-equivalence c0-a0-equivalence

# ROUND RECORD
# One table for each level and stepping from the round table, the equivalence
# results and the stepping's sign-off report. It reads what is there and builds
# nothing.
# $(1): level, $(2): stepping, $(3): folder
define eco_record
python3 scripts/eco_record.py --level $(1) --stepping $(2) --eco $(3) --equivalence $(3)/equivalence_a0 \
  --signoff $(BUILD)/signoff/$(1)-$(2)/report.json -o eco/rounds_$(1)_$(2).rst
endef
eco-record:
	$(call eco_record,hhd_slice,b0,$(ECO_SLICE_DIR))
	$(call eco_record,hhd_top,b0,$(ECO_TOP_DIR))
	$(call eco_record,hhd_slice,c0,$(C0_SLICE_DIR))
	$(call eco_record,hhd_top,c0,$(C0_TOP_DIR))

.PHONY: slice-eco top-eco slice-c0 top-c0 flat-timing-b0 vt-share-b0 flat-timing-c0 vt-share-c0 signoff-b0 signoff-c0
.PHONY: b0-a0-equivalence c0-a0-equivalence eco-a0-equivalence eco-record

# REVISION D0
# A full-layer revision at C0's period, with spare cells, its ID in tie cells,
# clock-path limits, an aclk tree that tracks clk and chains ordered by clock
# gate. Its RTL is the frozen RTL with revisions/d0_revision_id.patch applied to
# a copy, and its stages add the settings of flow/LEVEL/d0 to the level's.
D0_RTL := $(BUILD)/rtl_d0
$(STAMPS)/rtl_d0: FORCE
	@$(STAMP) $@ $(wildcard $(RTL_DIR)/*.sv) revisions/d0_revision_id.patch
$(D0_RTL)/hhd_pkg.sv: $(STAMPS)/rtl_d0
	rm -rf $(D0_RTL) && mkdir -p $(D0_RTL) && cp $(RTL_DIR)/*.sv $(D0_RTL)/
	patch -s -d $(D0_RTL) -p1 < revisions/d0_revision_id.patch
	touch $@
d0-rtl: $(D0_RTL)/hhd_pkg.sv
.PHONY: d0-rtl

D0_SLICE_VIEW_DIR := $(BUILD)/hhd_slice_d0/views
$(eval $(call level_flow,hhd_slice,slice-d0,hhd_slice_d0,$(D0_RTL),$(D0_SLICE_VIEW_DIR),d0))
$(eval $(call level_flow,hhd_top,top-d0,hhd_top_d0,$(D0_RTL),$(D0_SLICE_VIEW_DIR),d0))

# The slice's views of D0, one session for each corner as for A0
D0_SLICE_VIEWS := $(foreach corner,SS TT FF,$(D0_SLICE_VIEW_DIR)/hhd_slice_$(corner).lib)
$(D0_SLICE_VIEW_DIR)/hhd_slice_%.lib: $(hhd_slice_d0_DIR)/final/final.odb $(STAMPS)/slice_views
	mkdir -p $(@D)
	$(hhd_slice_d0_ENV) NO_PORT_DRIVERS=1 CORNERS="$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) $*" \
	  $(LAYOUT) flow/views.tcl > $(hhd_slice_d0_DIR)/logs/views_$*.log 2>&1 \
	  || (tail -30 $(hhd_slice_d0_DIR)/logs/views_$*.log; false)
$(D0_SLICE_VIEW_DIR)/hhd_slice.lef: $(D0_SLICE_VIEW_DIR)/hhd_slice_SS.lib
slice-d0-views: $(D0_SLICE_VIEWS)
$(hhd_top_d0_DIR)/1_synth/synth.v: $(D0_SLICE_VIEWS) $(D0_SLICE_VIEW_DIR)/hhd_slice.lef
slice-d0: slice-d0-final slice-d0-views

# AXI CLOCK TRIM
# The layout tool reads the clk trunk too far from sign-off's extraction for the
# crossing skew, so the routed D0 top is trimmed as an ECO on sign-off's own
# parasitics of it (flow/hhd_top/aclk_trim.tcl), and sign-off reads the trimmed
# layout. The parasitics come from a sign-off run of the parasitics alone on the
# untrimmed layout, through a run-time copy of the configuration that names it.
D0_TRIM_DIR := $(hhd_top_d0_DIR)/trim
D0_ROUTED := $(D0_TRIM_DIR)/routed
$(STAMPS)/hhd_top_d0_trim: FORCE
	@$(STAMP) $@ flow/hhd_top/aclk_trim.tcl flow/hhd_top/aclk_pairs.tcl flow/hhd_top/route.tcl flow/libraries.tcl \
	  $(hhd_top_d0_SDC)
$(D0_ROUTED)/parasitics/SS.spef: $(hhd_top_d0_DIR)/final/final.odb
	rm -rf $(D0_ROUTED) && mkdir -p $(D0_ROUTED)/parasitics
	sed 's#build/hhd_top_d0/trim/final/#build/hhd_top_d0/final/#' signoff/hhd_top_d0.toml > $(D0_ROUTED)/hhd_top_d0.toml
	signoff run $(D0_ROUTED)/hhd_top_d0.toml -j 4 --only parasitics --out $(D0_ROUTED)/signoff > $(D0_ROUTED)/signoff.log 2>&1
	grep -q '^PASS  parasitics' $(D0_ROUTED)/signoff.log || (tail -20 $(D0_ROUTED)/signoff.log; false)
	cp $(D0_ROUTED)/signoff/parasitics/SS.spef $(D0_ROUTED)/signoff/parasitics/TT.spef \
	  $(D0_ROUTED)/signoff/parasitics/FF.spef $(D0_ROUTED)/parasitics/
$(D0_TRIM_DIR)/final/final.odb: $(D0_ROUTED)/parasitics/SS.spef $(STAMPS)/hhd_top_d0_trim
	mkdir -p $(D0_TRIM_DIR)/logs
	$(hhd_top_d0_ENV) SPEF_DIR=$(D0_ROUTED)/parasitics TRIM_DIR=$(D0_TRIM_DIR) $(LAYOUT) flow/hhd_top/aclk_trim.tcl \
	  > $(D0_TRIM_DIR)/logs/finish.log 2>&1 || (tail -30 $(D0_TRIM_DIR)/logs/finish.log; false)
	grep '^aclk trim:' $(D0_TRIM_DIR)/logs/finish.log
$(D0_TRIM_DIR)/final/final.gds: $(D0_TRIM_DIR)/final/final.odb $(hhd_slice_d0_DIR)/final/final.gds $(STAMPS)/hhd_top_d0_stream
	$(KLAYOUT) -zz -rd def_file=$(D0_TRIM_DIR)/final/final.def -rd out=$@ -rd level=hhd_top \
	  -rd slice_gds=$(hhd_slice_d0_DIR)/final/final.gds -rd slice_lef=$(D0_SLICE_VIEW_DIR)/hhd_slice.lef -r flow/stream.py \
	  > $(D0_TRIM_DIR)/logs/stream.log 2>&1
top-d0: $(D0_TRIM_DIR)/final/final.gds
.PHONY: slice-d0-views slice-d0 top-d0

# D0 SIGN-OFF
# Both levels' whole runs, then the project's checks on D0's layouts, with the
# clock-path and crossing limits and the shift hold cells held to half of A0's.
# D0's supply feed points come from its own grid and must match the committed lists.
# A0's buffers and delay cells on shift-only paths, counted on release 1.1
# (runs/d0-scan.rst)
A0_SHIFT_HOLD_SLICE := 160
A0_SHIFT_HOLD_TOP := 2139
D0_CHECKS = CHECKS=$(BUILD)/checks/d0 CHECK_SDC_SUFFIX=_d0 CHECK_RTL_DIR=$(D0_RTL) CROSSING_SKEW_LIMIT=10 \
  CHECK_SLICE_SYNTH=$(hhd_slice_d0_DIR)/1_synth/synth.v CHECK_TOP_SYNTH=$(hhd_top_d0_DIR)/1_synth/synth.v \
  CHECK_SLICE_FINAL=$(hhd_slice_d0_DIR)/final/final.v CHECK_TOP_FINAL=$(D0_TRIM_DIR)/final/final.v \
  CHECK_SLICE_SPEF=$(BUILD)/signoff/hhd_slice-d0/parasitics CHECK_TOP_SPEF=$(BUILD)/signoff/hhd_top-d0/parasitics \
  SHIFT_HOLD_SLICE_REFERENCE=$(A0_SHIFT_HOLD_SLICE) SHIFT_HOLD_TOP_REFERENCE=$(A0_SHIFT_HOLD_TOP)

power-sources-d0: $(hhd_top_d0_DIR)/2_floorplan/power.odb
	mkdir -p $(SOURCES_DIR)/d0
	$(hhd_top_d0_ENV) TOP_DB=$< OUT_DIR=$(SOURCES_DIR)/d0 $(LAYOUT) scripts/power_sources.tcl \
	  > $(SOURCES_DIR)/d0/sources.log 2>&1 || (tail -20 $(SOURCES_DIR)/d0/sources.log; false)
	diff -q $(SOURCES_DIR)/d0/hhd_slice.sources.toml signoff/hhd_slice.sources.toml
	diff -q $(SOURCES_DIR)/d0/hhd_top.sources.toml signoff/hhd_top.sources.toml

slice-d0-equivalence: $(hhd_slice_d0_DIR)/final/final.odb
	RTL_DIR=$(D0_RTL) tools/equivalence.sh hhd_slice $(hhd_slice_d0_DIR)/final/final.v \
	  $(hhd_slice_d0_DIR)/1_synth/stages $(hhd_slice_d0_DIR)/equivalence

checks-d0: slice-d0 top-d0
	$(MAKE) $(D0_CHECKS) scan-shift xcheck flat-timing clock-report vt-share header-latency shift-hold
	$(MAKE) slice-d0-spares slice-d0-signal-layers slice-d0-equivalence
	$(hhd_top_d0_ENV) CHECK_DB=$(D0_TRIM_DIR)/final/final.odb SPARE_REACH=$(SPARE_REACH) $(LAYOUT) scripts/spare_cells.tcl
	python3 scripts/signal_layers.py --lowest M2 $(D0_TRIM_DIR)/final/final.def

signoff-d0:
	$(MAKE) slice-d0 top-d0 power-sources-d0
	$(SIGNOFF_RUN) signoff/hhd_slice_d0.toml
	$(SIGNOFF_RUN) signoff/hhd_top_d0.toml
	$(MAKE) checks-d0
.PHONY: power-sources-d0 slice-d0-equivalence checks-d0 signoff-d0

# REVISION D1
# A metal-only revision on D0's routed top: spare cells and one tie pair take
# the new function, and only the nets whose pins change are routed again. Its
# RTL, reference model and bench are D0's with the patches in eco/ applied to
# copies. The slice stays D0's, file for file.
D1_RTL := $(BUILD)/rtl_d1
$(STAMPS)/rtl_d1: FORCE
	@$(STAMP) $@ $(wildcard $(RTL_DIR)/*.sv) revisions/d0_revision_id.patch eco/d1_rtl.patch
$(D1_RTL)/hhd_pkg.sv: $(STAMPS)/rtl_d1 $(D0_RTL)/hhd_pkg.sv
	rm -rf $(D1_RTL) && mkdir -p $(D1_RTL) && cp $(D0_RTL)/*.sv $(D1_RTL)/
	patch -s -d $(D1_RTL) -p1 < eco/d1_rtl.patch
	touch $@

# Bench and model copies, with their patches
D1_BENCH := $(BUILD)/bench_d1
$(STAMPS)/bench_d1: FORCE
	@$(STAMP) $@ $(wildcard tb/*.sv tb/*.f tb/models/*.v tests/cases/* model/*.py) eco/d1_bench.patch eco/d1_model.patch
$(D1_BENCH)/tb/hhd_tb.sv: $(STAMPS)/bench_d1
	rm -rf $(D1_BENCH) && mkdir -p $(D1_BENCH)/tests
	cp -r tb model $(D1_BENCH)/ && cp -r tests/cases $(D1_BENCH)/tests/
	patch -s -d $(D1_BENCH) -p1 < eco/d1_model.patch
	patch -s -d $(D1_BENCH) -p1 < eco/d1_bench.patch
	touch $@
d1-rtl: $(D1_RTL)/hhd_pkg.sv $(D1_BENCH)/tb/hhd_tb.sv
.PHONY: d1-rtl

# D1's RTL synthesized, for sign-off's comparison of the ECO's netlist with it
D1_DIR := $(BUILD)/hhd_top_d1
$(STAMPS)/hhd_top_d1_synth: FORCE
	@$(STAMP) $@ $(call design_files,hhd_top) $(hhd_top_d0_SDC) tools/synth.tcl revisions/d0_revision_id.patch eco/d1_rtl.patch
$(D1_DIR)/1_synth/synth.v: $(STAMPS)/hhd_top_d1_synth $(D1_RTL)/hhd_pkg.sv $(D0_SLICE_VIEWS) $(D0_SLICE_VIEW_DIR)/hhd_slice.lef
	mkdir -p $(@D)
	SLICE_LIB_DIR=$(D0_SLICE_VIEW_DIR) RTL_DIR=$(D1_RTL) $(SYNTHESIS) hhd_top constraints/hhd_top_d0.func.sdc $(@D) \
	  $(D1_RTL)/hhd_pkg.sv $(D1_RTL)/hhd_top.sv > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-04[012]' $(@D)/synth.log

# The ECO starts from D0 as released: D0's netlists and DEFs must match the
# checksums of release 1.2, or make stops here.
$(STAMPS)/d0_released: $(D0_TRIM_DIR)/final/final.odb $(hhd_slice_d0_DIR)/final/final.odb
	grep '_d0/' runs/release-1.2.sha256 | sha256sum -c -
	touch $@
d0-released: $(STAMPS)/d0_released
.PHONY: d0-released

$(STAMPS)/hhd_top_d1_eco: FORCE
	@$(STAMP) $@ flow/metal_eco.tcl flow/hhd_top/d1/edits.tcl flow/hhd_top/d1/eco.tcl flow/hhd_top/route.tcl \
	  flow/libraries.tcl $(hhd_top_d0_SDC)
$(D1_DIR)/final/final.odb: $(STAMPS)/d0_released $(STAMPS)/hhd_top_d1_eco
	mkdir -p $(D1_DIR)/logs
	$(hhd_top_d0_ENV) START_DB=$(D0_TRIM_DIR)/final/final.odb START_DEF=$(D0_TRIM_DIR)/final/final.def \
	  ECO_DIR=$(D1_DIR) ECO_SETTINGS=flow/hhd_top/d1/eco.tcl ECO_EDITS=flow/hhd_top/d1/edits.tcl $(LAYOUT) flow/metal_eco.tcl \
	  > $(D1_DIR)/logs/eco.log 2>&1 || (tail -30 $(D1_DIR)/logs/eco.log; false)
	grep '^metal eco:' $(D1_DIR)/logs/eco.log
$(D1_DIR)/final/final.gds: $(D1_DIR)/final/final.odb $(hhd_slice_d0_DIR)/final/final.gds $(STAMPS)/hhd_top_d0_stream
	$(KLAYOUT) -zz -rd def_file=$(D1_DIR)/final/final.def -rd out=$@ -rd level=hhd_top \
	  -rd slice_gds=$(hhd_slice_d0_DIR)/final/final.gds -rd slice_lef=$(D0_SLICE_VIEW_DIR)/hhd_slice.lef -r flow/stream.py \
	  > $(D1_DIR)/logs/stream.log 2>&1
top-d1: $(D1_DIR)/final/final.gds $(D1_DIR)/1_synth/synth.v $(D1_BENCH)/tb/hhd_tb.sv
.PHONY: top-d1

# D1 SIGN-OFF
# D1's top, with D0's slice views, then the project's checks on its layout: the
# comparison with D0's DEF (only the rewired nets may differ, and no clock net)
# and GDS (no mask at or below M1 and V0 may differ), the spare cells used and
# free, and the other checks as for D0's top.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
D1_CHECKS = CHECKS=$(BUILD)/checks/d1 CHECK_SDC_SUFFIX=_d0 CHECK_RTL_DIR=$(D1_RTL) CROSSING_SKEW_LIMIT=10 \
  CHECK_SLICE_SYNTH=$(hhd_slice_d0_DIR)/1_synth/synth.v CHECK_TOP_SYNTH=$(D1_DIR)/1_synth/synth.v \
  CHECK_SLICE_FINAL=$(hhd_slice_d0_DIR)/final/final.v CHECK_TOP_FINAL=$(D1_DIR)/final/final.v \
  CHECK_SLICE_SPEF=$(BUILD)/signoff/hhd_slice-d0/parasitics CHECK_TOP_SPEF=$(BUILD)/signoff/hhd_top-d1/parasitics \
  SHIFT_HOLD_SLICE_REFERENCE=$(A0_SHIFT_HOLD_SLICE) SHIFT_HOLD_TOP_REFERENCE=$(A0_SHIFT_HOLD_TOP)

# The masks to order: every GDS layer whose merged shapes differ from D0's
$(D1_DIR)/masks.txt: $(D1_DIR)/final/final.gds $(STAMPS)/d0_released scripts/mask_compare.py
	$(PYTHON_KLAYOUT) scripts/mask_compare.py --threads 4 --output $@.part \
	  $(D0_TRIM_DIR)/final/final.gds $(D1_DIR)/final/final.gds > $(D1_DIR)/logs/masks.log 2>&1 \
	  || (tail -20 $(D1_DIR)/logs/masks.log; rm -f $@.part; false)
	mv $@.part $@
	grep -E '^(masks to order|PASS|FAIL)' $(D1_DIR)/logs/masks.log

d1-layout-checks: top-d1 $(D1_DIR)/masks.txt
	python3 scripts/def_compare.py $(D0_TRIM_DIR)/final/final.def $(D1_DIR)/final/final.def \
	  --allow-file $(D1_DIR)/changed_nets.txt
	$(hhd_top_d0_ENV) CHECK_DB=$(D1_DIR)/final/final.odb SPARE_REACH=$(SPARE_REACH) SPARE_USE=1 \
	  SPARE_LIST=$(D1_DIR)/spares.txt $(LAYOUT) scripts/spare_cells.tcl
	python3 scripts/signal_layers.py --lowest M2 $(D1_DIR)/final/final.def

checks-d1: top-d1
	$(MAKE) $(D1_CHECKS) scan-shift-top xcheck-top-rtl xcheck-top-synth xcheck-top-final flat-timing \
	  clock-report-top vt-share-top header-latency shift-hold-top
	$(MAKE) d1-layout-checks

signoff-d1:
	$(MAKE) top-d1
	$(SIGNOFF_RUN) signoff/hhd_top_d1.toml
	$(MAKE) checks-d1
.PHONY: d1-layout-checks checks-d1 signoff-d1

# The west end of D1's top with the rewired nets highlighted
d1-picture: $(D1_DIR)/final/final.odb
	LEVEL=hhd_top DEF=$(D1_DIR)/final/final.def IMAGE=$(D1_DIR)/final/west_end.png SLICE_LEF=$(D0_SLICE_VIEW_DIR)/hhd_slice.lef \
	  AREA="0 85 22 150" NETS_FILE=$(D1_DIR)/changed_nets.txt RESOLUTION=0.04 $(IMAGE) flow/picture.tcl \
	  > $(D1_DIR)/logs/picture.log 2>&1
.PHONY: d1-picture

# CI CHECKS
# D0, the revision under work: its slice through global placement, held to its
# constraints, macros and supplies, its floorplan and scan targets and its
# spare cells, and proved equal to its RTL.
ci-flow: $(hhd_slice_d0_DIR)/3_place/placed.odb
	$(hhd_slice_d0_ENV) $(LAYOUT) flow/checks.tcl
check-floorplan: slice-d0-check
ci-equivalence: $(hhd_slice_d0_DIR)/3_place/placed.odb
	RTL_DIR=$(D0_RTL) tools/equivalence.sh hhd_slice $(hhd_slice_d0_DIR)/3_place/placed.v \
	  $(hhd_slice_d0_DIR)/1_synth/stages $(hhd_slice_d0_DIR)/equivalence

# D0's top netlist for CI's early check, with the slice as a box before any slice layout.
CI_TOP_SYNTH := $(BUILD)/ci/hhd_top_d0_synth
$(CI_TOP_SYNTH)/synth.v: $(STAMPS)/hhd_top_d0_synth | $(D0_RTL)/hhd_pkg.sv
	mkdir -p $(@D)
	SLICE_AS_BOX=1 RTL_DIR=$(D0_RTL) $(SYNTHESIS) hhd_top constraints/hhd_top_d0.func.sdc $(@D) $(D0_RTL)/hhd_pkg.sv \
	  $(D0_RTL)/hhd_top.sv > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
ci-top-synth: $(CI_TOP_SYNTH)/synth.v
.PHONY: ci-top-synth

# A small picture of a level's final GDS for the README
%-gds-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd gds=$(BUILD)/$*/final/final.gds -rd out=$(BUILD)/$*/final/final.png \
	  -rd width=1400 -r flow/picture_gds.py

# SUPPLY FEED POINTS
# The IR analysis of each level is fed where the level above lands on its straps,
# taken from the top's grid. The committed lists must match the grid in use.
SOURCES_DIR := $(BUILD)/sources
power-sources: $(hhd_top_DIR)/2_floorplan/power.odb
	mkdir -p $(SOURCES_DIR)
	$(hhd_top_ENV) TOP_DB=$< OUT_DIR=$(SOURCES_DIR) $(LAYOUT) scripts/power_sources.tcl > $(SOURCES_DIR)/sources.log 2>&1 \
	  || (tail -20 $(SOURCES_DIR)/sources.log; false)
	diff -q $(SOURCES_DIR)/hhd_slice.sources.toml signoff/hhd_slice.sources.toml
	diff -q $(SOURCES_DIR)/hhd_top.sources.toml signoff/hhd_top.sources.toml
.PHONY: power-sources
