# ---------------------------------------------------------------------------
# Makefile
# Implementation flow of the slice and the top
# ---------------------------------------------------------------------------

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
BUILD        ?= build
RTL_LIST     ?= rtl/files.f

export PLATFORM_DIR THREADS

SLICE := $(BUILD)/vfu_slice
TOP   := $(BUILD)/vfu_top

RTL := $(RTL_LIST) $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST) 2>/dev/null)

# A stage reruns only when the content of one of its inputs changes. Each
# stage depends on a file of input checksums that is rewritten only then.
define checksum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage scripts run from the repository root, with the level's folder
stage = LEVEL=$(1) RESULTS=$(BUILD)/$(1) SLICE_LEF=$(SLICE)/vfu_slice.lef SLICE_LIB=$(SLICE)/vfu_slice_slow.lib

.PHONY: place slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-views slice-image \
        top-synth top-floorplan top-pdn top-scan top-place top-image check-floorplan count-vt \
        slice-early top-early FORCE

place: slice-place top-place

# ===========================================================================
# Slice
# ===========================================================================

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn:       $(SLICE)/3_pdn.odb
slice-scan:      $(SLICE)/4_scan.odb
slice-place:     $(SLICE)/5_place.odb slice-views slice-image
slice-views:     $(SLICE)/vfu_slice.lef
slice-image:     $(SLICE)/5_place.png

$(SLICE)/synth.sum: $(RTL) constraints/vfu_slice.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(checksum)
$(SLICE)/1_synth.v: $(SLICE)/synth.sum
	SYNTH_TOP=vfu_slice SYNTH_OUT=$(SLICE) SYNTH_FILES=$(RTL_LIST) SYNTH_BLACKBOXES= \
	SYNTH_SDC=constraints/vfu_slice.func.sdc \
	SYNTH_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	$(SYNTH) > $(SLICE)/1_synth.log 2>&1

$(SLICE)/floorplan.sum: $(SLICE)/1_synth.v flow/floorplan.tcl flow/libs.tcl flow/scan_swap.tcl \
                        flow/vfu_slice.settings.tcl flow/vfu_slice.macros.tcl flow/vfu_slice.pins.tcl \
                        flow/vfu_slice.regions.tcl \
                        constraints/vfu_slice.func.sdc FORCE
	$(checksum)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sum
	$(call stage,vfu_slice) $(PNR) flow/floorplan.tcl > $(SLICE)/2_floorplan.log 2>&1

$(SLICE)/pdn.sum: $(SLICE)/2_floorplan.odb flow/pdn.tcl flow/libs.tcl flow/vfu_slice.grid.tcl flow/vfu_slice.settings.tcl FORCE
	$(checksum)
$(SLICE)/3_pdn.odb: $(SLICE)/pdn.sum
	$(call stage,vfu_slice) $(PNR) flow/pdn.tcl > $(SLICE)/3_pdn.log 2>&1

$(SLICE)/scan.sum: $(SLICE)/3_pdn.odb flow/scan.tcl flow/libs.tcl flow/scan_stitch.tcl flow/vfu_slice.settings.tcl \
                   constraints/vfu_slice.func.sdc FORCE
	$(checksum)
$(SLICE)/4_scan.odb: $(SLICE)/scan.sum
	$(call stage,vfu_slice) $(PNR) flow/scan.tcl > $(SLICE)/4_scan.log 2>&1

$(SLICE)/place.sum: $(SLICE)/4_scan.odb flow/place.tcl flow/libs.tcl flow/vfu_slice.settings.tcl \
                    $(wildcard flow/vfu_slice.*_place.tcl) \
                    constraints/vfu_slice.func.sdc FORCE
	$(checksum)
$(SLICE)/5_place.odb: $(SLICE)/place.sum
	$(call stage,vfu_slice) $(PNR) flow/place.tcl > $(SLICE)/5_place.log 2>&1

# The timing view is written from the functional constraints without their
# port drivers.
$(SLICE)/view.sdc: constraints/vfu_slice.func.sdc
	grep -v set_driving_cell $< > $@

$(SLICE)/views.sum: $(SLICE)/5_place.odb $(SLICE)/view.sdc flow/views.tcl flow/libs.tcl FORCE
	$(checksum)
$(SLICE)/vfu_slice.lef: $(SLICE)/views.sum
	$(call stage,vfu_slice) CORNER=SS $(PNR) flow/views.tcl > $(SLICE)/6_views_SS.log 2>&1
	$(call stage,vfu_slice) CORNER=TT $(PNR) flow/views.tcl > $(SLICE)/6_views_TT.log 2>&1
	$(call stage,vfu_slice) CORNER=FF $(PNR) flow/views.tcl > $(SLICE)/6_views_FF.log 2>&1
$(SLICE)/vfu_slice_slow.lib $(SLICE)/vfu_slice_typical.lib $(SLICE)/vfu_slice_fast.lib: $(SLICE)/vfu_slice.lef

$(SLICE)/5_place.png: $(SLICE)/5_place.odb flow/image.tcl
	$(call stage,vfu_slice) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(SLICE)/image.log 2>&1

# ===========================================================================
# Top
# ===========================================================================

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-scan:      $(TOP)/4_scan.odb
top-place:     $(TOP)/5_place.odb top-image
top-image:     $(TOP)/5_place.png

SLICE_VIEWS := $(SLICE)/vfu_slice.lef $(SLICE)/vfu_slice_slow.lib

$(TOP)/synth.sum: $(RTL) $(SLICE)/vfu_slice_slow.lib constraints/vfu_top.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(checksum)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	SYNTH_TOP=vfu_top SYNTH_OUT=$(TOP) SYNTH_FILES=$(RTL_LIST) SYNTH_BLACKBOXES=vfu_slice \
	SYNTH_SDC=constraints/vfu_top.func.sdc SYNTH_MACRO_LIBS=$(SLICE)/vfu_slice_slow.lib \
	$(SYNTH) > $(TOP)/1_synth.log 2>&1

$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(SLICE_VIEWS) flow/floorplan.tcl flow/libs.tcl flow/scan_swap.tcl \
                      flow/vfu_top.settings.tcl flow/vfu_top.macros.tcl flow/vfu_top.pins.tcl \
                      constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call stage,vfu_top) $(PNR) flow/floorplan.tcl > $(TOP)/2_floorplan.log 2>&1

$(TOP)/pdn.sum: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/libs.tcl flow/vfu_top.grid.tcl flow/vfu_top.settings.tcl FORCE
	$(checksum)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum
	$(call stage,vfu_top) $(PNR) flow/pdn.tcl > $(TOP)/3_pdn.log 2>&1

$(TOP)/scan.sum: $(TOP)/3_pdn.odb flow/scan.tcl flow/libs.tcl flow/scan_stitch.tcl flow/vfu_top.settings.tcl \
                 constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/4_scan.odb: $(TOP)/scan.sum
	$(call stage,vfu_top) $(PNR) flow/scan.tcl > $(TOP)/4_scan.log 2>&1

$(TOP)/place.sum: $(TOP)/4_scan.odb flow/place.tcl flow/libs.tcl flow/vfu_top.settings.tcl \
                  $(wildcard flow/vfu_top.*_place.tcl) \
                  constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/5_place.odb: $(TOP)/place.sum
	$(call stage,vfu_top) $(PNR) flow/place.tcl > $(TOP)/5_place.log 2>&1

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/image.tcl
	$(call stage,vfu_top) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(TOP)/image.log 2>&1

# ===========================================================================
# Checks
# ===========================================================================

check-floorplan: $(SLICE)/5_place.odb $(TOP)/5_place.odb
	$(call stage,vfu_slice) $(PNR) scripts/check_floorplan.tcl
	$(call stage,vfu_top) $(PNR) scripts/check_floorplan.tcl

count-vt: $(SLICE)/5_place.odb $(TOP)/5_place.odb
	python3 scripts/count_vt.py $(SLICE)/5_place.v $(TOP)/5_place.v

# Constraints and taps of the placed DEF, before routing
$(SLICE)/5_place.def: $(SLICE)/5_place.odb
$(TOP)/5_place.def: $(TOP)/5_place.odb

slice-early: $(SLICE)/5_place.def
	signoff run signoff/vfu_slice.toml --early $< --out $(BUILD)/signoff/vfu_slice.early

top-early: $(TOP)/5_place.def
	signoff run signoff/vfu_top.toml --early $< --out $(BUILD)/signoff/vfu_top.early

# ===========================================================================
# Function and integration
# ===========================================================================

include model/model.mk

.PHONY: function ci

# Lock, design description, testbench and mutants, with the slice tested in place
function:
	signoff run signoff/vfu_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/vfu_top.function

ci:
	scripts/ci_steps.sh
