# HAND-OFF VIEWS
# Each revision and level gets one folder under build/handoff with its layout,
# abstract, timing models, netlist, parasitics and constraints, and a manifest
# of where each file came from.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell \
  git diff --quiet HEAD -- flow constraints scripts mk Makefile 2>/dev/null || echo +changes)

# Databases by revision and level: each folder holds final/ and views/, as the
# flow and the ECO leave them
HANDOFF_A0_hhd_slice ?= $(hhd_slice_DIR)
HANDOFF_A0_hhd_top ?= $(hhd_top_DIR)
HANDOFF_B0_hhd_slice ?= $(hhd_slice_DIR)/eco
HANDOFF_B0_hhd_top ?= $(hhd_top_DIR)/eco
HANDOFF_C0_hhd_slice ?= $(hhd_slice_DIR)/eco_c0
HANDOFF_C0_hhd_top ?= $(hhd_top_DIR)/eco_c0
HANDOFF_D0_hhd_slice ?= $(BUILD)/hhd_slice_d0
HANDOFF_D0_hhd_top ?= $(BUILD)/hhd_top_d0/trim
HANDOFF_D1_hhd_slice ?= $(BUILD)/hhd_slice_d0
HANDOFF_D1_hhd_top ?= $(BUILD)/hhd_top_d1

# A0 keeps the constraints' own period, even when make is given another.
HANDOFF_PERIOD_A0 = -u CLOCK_PERIOD
HANDOFF_PERIOD_B0 = CLOCK_PERIOD=$(B0_PERIOD)
HANDOFF_PERIOD_C0 = CLOCK_PERIOD=$(C0_PERIOD)
HANDOFF_PERIOD_D0 = -u CLOCK_PERIOD
HANDOFF_PERIOD_D1 = -u CLOCK_PERIOD
HANDOFF_DATABASE_LOG_A0 = logs/finish.log
HANDOFF_DATABASE_LOG_B0 = logs/eco_final.log
HANDOFF_DATABASE_LOG_C0 = logs/eco_final.log
HANDOFF_DATABASE_LOG_D0 = logs/finish.log
HANDOFF_DATABASE_LOG_D1 = logs/eco.log

# D0 is a layout of its own with its own constraints (constraints/LEVEL_d0.*.sdc)
# and spare cells, whose list goes with its views. D1 takes D0's constraints and
# abstract, and its folder adds the list of masks that differ from D0's, with
# the spare cells in use marked in its spare list.
HANDOFF_REVISION_D0 = d0
HANDOFF_REVISION_D1 = d0
HANDOFF_SPARES = D0 D1
HANDOFF_SPARE_USE_D1 = SPARE_USE=1
HANDOFF_LEF_D1_hhd_top = $(HANDOFF_D0_hhd_top)/views/hhd_top.lef
handoff_constraints = $(2)$(if $(HANDOFF_REVISION_$(1)),_$(HANDOFF_REVISION_$(1)))

comma := ,
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# TOP VIEWS
# As for the slice, one session for each corner, timed against the slice's
# views of the same revision.
# $(1): revision
define top_views
$$(HANDOFF_$(1)_hhd_top)/views/hhd_top_%.lib: $$(HANDOFF_$(1)_hhd_top)/final/final.odb \
  $$(HANDOFF_$(1)_hhd_slice)/views/hhd_slice_%.lib flow/block_views.tcl flow/views.tcl
	mkdir -p $$(@D) $$(HANDOFF_$(1)_hhd_top)/logs
	env $$(HANDOFF_PERIOD_$(1)) LEVEL=hhd_top BUILD_DIR=$$(HANDOFF_$(1)_hhd_top) SDC=constraints/$(call handoff_constraints,$(1),hhd_top).func.sdc \
	  SLICE_LIB_DIR=$$(HANDOFF_$(1)_hhd_slice)/views CORNERS="$$(call corner_name,$$*) $$*" \
	  $$(LAYOUT) flow/block_views.tcl > $$(HANDOFF_$(1)_hhd_top)/logs/views_$$*.log 2>&1 \
	  || (tail -30 $$(HANDOFF_$(1)_hhd_top)/logs/views_$$*.log; false)
$$(HANDOFF_$(1)_hhd_top)/views/hhd_top.lef: $$(HANDOFF_$(1)_hhd_top)/views/hhd_top_SS.lib
.PRECIOUS: $$(HANDOFF_$(1)_hhd_top)/views/hhd_top_%.lib
endef

$(eval $(call top_views,A0))
$(eval $(call top_views,B0))
$(eval $(call top_views,C0))
$(eval $(call top_views,D0))
$(eval $(call top_views,D1))

# ONE REVISION AND LEVEL
# $(1): revision, $(2): level, $(3): short name, $(4): what the GDS holds
define handoff_level
$(1)_$(2)_SOURCE = $$(HANDOFF_$(1)_$(2))
$(1)_$(2)_OUT = $$(HANDOFF)/$(1)/$(2)
$(1)_$(2)_ENV = env $$(HANDOFF_PERIOD_$(1)) LEVEL=$(2) BUILD_DIR=$$($(1)_$(2)_SOURCE) \
  SLICE_LIB_DIR=$$(HANDOFF_$(1)_hhd_slice)/views$(if $(HANDOFF_REVISION_$(1)), REVISION=$(HANDOFF_REVISION_$(1)))
$(1)_$(2)_FILES = $(2).gds $(2).lef $(2)_SS.lib $(2)_TT.lib $(2)_FF.lib $(2).v \
  $(2)_SS.spef $(2)_TT.spef $(2)_FF.spef $(2).func.sdc $(2).shift.sdc$(if $(filter $(1),$(HANDOFF_SPARES)), $(2)_spares.txt)$(if \
  $(filter D1,$(1)), $(2)_masks.txt)
$(1)_$(2)_LEF = $$(or $$(HANDOFF_LEF_$(1)_$(2)),$$($(1)_$(2)_SOURCE)/views/$(2).lef)

$$($(1)_$(2)_OUT)/$(2).gds: $$($(1)_$(2)_SOURCE)/final/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_$(2)_OUT)/$(2).v: $$($(1)_$(2)_SOURCE)/final/final.odb
	mkdir -p $$(@D)
	cp $$($(1)_$(2)_SOURCE)/final/final.v $$@
$$($(1)_$(2)_OUT)/$(2).lef: $$($(1)_$(2)_LEF)
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_$(2)_OUT)/$(2)_masks.txt: $$($(1)_$(2)_SOURCE)/masks.txt
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_$(2)_OUT)/$(2)_%.lib: $$($(1)_$(2)_SOURCE)/views/$(2)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# Parasitics of one corner and constraints of one mode, each in a session of its own
$$($(1)_$(2)_OUT)/$(2)_%.spef: $$($(1)_$(2)_SOURCE)/final/final.odb flow/handoff.tcl
	mkdir -p $$(@D)/logs
	$$($(1)_$(2)_ENV) CORNERS="$$(call corner_name,$$*) $$*" CORNER=$$* OUTPUT=$$@ \
	  $$(LAYOUT) flow/handoff.tcl > $$(@D)/logs/spef_$$*.log 2>&1 || (tail -30 $$(@D)/logs/spef_$$*.log; false)
$$($(1)_$(2)_OUT)/$(2).%.sdc: $$($(1)_$(2)_SOURCE)/final/final.odb flow/handoff.tcl constraints/$(call handoff_constraints,$(1),$(2)).%.sdc
	mkdir -p $$(@D)/logs
	$$($(1)_$(2)_ENV) CORNERS="slow SS" MODE=$$* OUTPUT=$$@ \
	  $$(LAYOUT) flow/handoff.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 || (tail -30 $$(@D)/logs/sdc_$$*.log; false)

# Spare groups and ID cells, listed by the same run that checks them
$$($(1)_$(2)_OUT)/$(2)_spares.txt: $$($(1)_$(2)_SOURCE)/final/final.odb scripts/spare_cells.tcl
	mkdir -p $$(@D)/logs
	$$($(1)_$(2)_ENV) $$(HANDOFF_SPARE_USE_$(1)) CHECK_DB=$$< SPARE_REACH=$$(SPARE_REACH) SPARE_LIST=$$@ \
	  $$(LAYOUT) scripts/spare_cells.tcl > $$(@D)/logs/spares.log 2>&1 || (tail -30 $$(@D)/logs/spares.log; false)

$$($(1)_$(2)_OUT)/MANIFEST.tsv: $$(addprefix $$($(1)_$(2)_OUT)/,$$($(1)_$(2)_FILES))
	python3 scripts/handoff_manifest.py --folder $$(@D) --revision $(1) --level $(2) --checkout $$(HANDOFF_COMMIT) \
	  $$(if $$(filter B0 C0,$(1)),--eco-table $$($(1)_$(2)_SOURCE)/rounds.txt) \
	  --entry $(2).gds "$(4)" $$($(1)_$(2)_SOURCE)/final/final.gds $$($(1)_$(2)_SOURCE)/logs/stream.log $$(if $$(filter B0 C0,$(1)),eco,flow) \
	  --entry $(2).lef "abstract (LEF): outline, pins and obstructions$(if $(HANDOFF_LEF_$(1)_$(2)),$(comma) D0's)" $$($(1)_$(2)_LEF) \
	    $$(dir $$($(1)_$(2)_LEF))../logs/views_SS.log $$(if $$(filter hhd_top,$(2)),handoff,flow) \
	  --entry $(2)_SS.lib "timing model (Liberty) at SS, 0.63 V, 100 C" $$($(1)_$(2)_SOURCE)/views/$(2)_SS.lib \
	    $$($(1)_$(2)_SOURCE)/logs/views_SS.log $$(if $$(filter hhd_top,$(2)),handoff,flow) \
	  --entry $(2)_TT.lib "timing model (Liberty) at TT, 0.70 V, 25 C" $$($(1)_$(2)_SOURCE)/views/$(2)_TT.lib \
	    $$($(1)_$(2)_SOURCE)/logs/views_TT.log $$(if $$(filter hhd_top,$(2)),handoff,flow) \
	  --entry $(2)_FF.lib "timing model (Liberty) at FF, 0.77 V, 0 C" $$($(1)_$(2)_SOURCE)/views/$(2)_FF.lib \
	    $$($(1)_$(2)_SOURCE)/logs/views_FF.log $$(if $$(filter hhd_top,$(2)),handoff,flow) \
	  --entry $(2).v "final netlist (Verilog)" $$($(1)_$(2)_SOURCE)/final/final.v \
	    $$($(1)_$(2)_SOURCE)/$$(HANDOFF_DATABASE_LOG_$(1)) $$(if $$(filter B0 C0,$(1)),eco,flow) \
	  $$(foreach corner,SS TT FF,--entry $(2)_$$(corner).spef "parasitics (SPEF) for the $$(corner) timing model" \
	    $$($(1)_$(2)_SOURCE)/final/final.odb $$(@D)/logs/spef_$$(corner).log handoff) \
	  $$(foreach mode,func shift,--entry $(2).$$(mode).sdc "constraints (SDC) of mode $$(mode)" \
	    constraints/$(call handoff_constraints,$(1),$(2)).$$(mode).sdc $$(@D)/logs/sdc_$$(mode).log handoff)$(if $(filter $(1),$(HANDOFF_SPARES)), \
	  --entry $(2)_spares.txt "spare groups$(if $(filter hhd_top,$(2)), and revision ID cells) (text)" \
	    $$($(1)_$(2)_SOURCE)/final/final.odb $$(@D)/logs/spares.log handoff)$(if $(filter D1,$(1)), \
	  --entry $(2)_masks.txt "mask layers that differ from D0's (text)" \
	    $$($(1)_$(2)_SOURCE)/masks.txt $$($(1)_$(2)_SOURCE)/logs/masks.log handoff)

handoff-$(call lowercase,$(1))-$(3): $$($(1)_$(2)_OUT)/MANIFEST.tsv
.PHONY: handoff-$(call lowercase,$(1))-$(3)
endef

lowercase = $(subst A,a,$(subst B,b,$(subst C,c,$(subst D,d,$(1)))))

$(foreach revision,A0 B0 C0 D0,$(eval $(call handoff_level,$(revision),hhd_slice,slice,layout (GDS))))
$(foreach revision,A0 B0 C0 D0 D1,$(eval $(call handoff_level,$(revision),hhd_top,top,layout (GDS) with the slice layout merged into its six placements)))

handoff: handoff-a0-slice handoff-a0-top handoff-b0-slice handoff-b0-top handoff-c0-slice handoff-c0-top \
  handoff-d0-slice handoff-d0-top handoff-d1-top
.PHONY: handoff
