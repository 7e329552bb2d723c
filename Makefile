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

# Revision B (REVISION=b) places and routes revision A's final netlist,
# without its buffers, on the shorter outline, in folders of its own.
REVISION ?= a
export REVISION

ifeq ($(REVISION),b)
SLICE         := $(BUILD)/revb/vfu_slice
TOP           := $(BUILD)/revb/vfu_top
SLICE_NETLIST := $(BUILD)/vfu_slice/9_final.v
TOP_NETLIST   := $(BUILD)/vfu_top/9_final.v
TOP_ORDER     := $(BUILD)/vfu_top/5_place.scan_order
TOP_SEED      := $(BUILD)/vfu_top/9_final.positions
CONFIG        := _revb
else
SLICE         := $(BUILD)/vfu_slice
TOP           := $(BUILD)/vfu_top
SLICE_NETLIST := $(SLICE)/1_synth.v
TOP_NETLIST   := $(TOP)/1_synth.v
TOP_ORDER     :=
TOP_SEED      :=
CONFIG        :=
endif

FOLDER_vfu_slice := $(SLICE)
FOLDER_vfu_top   := $(TOP)

RTL := $(RTL_LIST) $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST) 2>/dev/null)

# A stage that fails leaves no result behind, so that make runs it again
.DELETE_ON_ERROR:

# A stage reruns only when the content of one of its inputs changes. Each
# stage depends on a file of input checksums that is rewritten only then.
define checksum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage scripts run from the repository root, with the level's folder
stage = LEVEL=$(1) RESULTS=$(FOLDER_$(1)) SLICE_LEF=$(SLICE)/vfu_slice.lef SLICE_LIB=$(SLICE)/vfu_slice_slow.lib \
        SLICE_LIB_TYPICAL=$(SLICE)/vfu_slice_typical.lib SLICE_LIB_FAST=$(SLICE)/vfu_slice_fast.lib

# From the clock tree on, each stage times SS and FF in one session
back_stage = $(call stage,$(1)) CORNERS="SS FF"

# The top is built on the slice's views from the routed slice. For early work
# at the top, SLICE_VIEWS_FROM=cts takes them from the slice's clock tree and
# SLICE_VIEWS_FROM=place from its placement.
SLICE_VIEWS_FROM ?= final

GDS_MERGE = klayout -zz -r flow/gds.py

.PHONY: place route slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-views slice-image \
        slice-cts slice-route slice-final slice-gds \
        top-synth top-floorplan top-pdn top-scan top-place top-image top-cts top-route top-final top-gds \
        check-floorplan count-vt ir-budget doc-images compare-pins compare-pins-moved slice-early top-early FORCE

place: slice-place top-place
route: slice-route top-route

# ===========================================================================
# Stages from the clock tree to the GDS
# ===========================================================================

# Clock tree, global and detailed routing, fill and hand-off views, and the
# GDS merge of one level: $(1) level, $(2) folder, $(3) views read from the
# clock tree on, $(4) layouts merged into the GDS, $(5) set for three rounds
# of the routed repair. The top's crowded record strips need them, because
# nets routed again there can come out far longer than their global routes
# (run route-4).
define back_end
$(2)/cts.sum: $(2)/5_place.odb $(3) flow/cts.tcl flow/libs.tcl flow/$(1).settings.tcl \
              flow/$(1).route_settings.tcl $$(wildcard flow/$(1).*clock.tcl) constraints/$(1).func.sdc $$(wildcard $$(TOOL_HOOKS)/$(1).cts.tcl) \
              $$(wildcard $$(TOOL_HOOKS)/$(1).revision_$$(REVISION).tcl) FORCE
	$$(checksum)
$(2)/6_cts.odb: $(2)/cts.sum
	$$(call back_stage,$(1)) $$(PNR) flow/cts.tcl > $(2)/6_cts.log 2>&1

$(2)/grt.sum: $(2)/6_cts.odb flow/grt.tcl flow/libs.tcl flow/$(1).settings.tcl flow/$(1).route_settings.tcl \
              constraints/$(1).func.sdc $$(wildcard $$(TOOL_HOOKS)/$(1).grt.tcl) \
              $$(wildcard $$(TOOL_HOOKS)/$(1).revision_$$(REVISION).tcl) FORCE
	$$(checksum)
$(2)/7_grt.odb: $(2)/grt.sum
	$$(call back_stage,$(1)) $$(PNR) flow/grt.tcl > $(2)/7_grt.log 2>&1

$(2)/drt.sum: $(2)/7_grt.odb flow/drt.tcl flow/libs.tcl flow/$(1).settings.tcl flow/$(1).route_settings.tcl \
              constraints/$(1).func.sdc $$(wildcard $$(TOOL_HOOKS)/$(1).drt.tcl) \
              $$(wildcard $$(TOOL_HOOKS)/$(1).revision_$$(REVISION).tcl) FORCE
	$$(checksum)
$(2)/8_route.odb: $(2)/drt.sum
	$$(call back_stage,$(1)) $$(PNR) flow/drt.tcl > $(2)/8_route.log 2>&1

$(2)/eco.sum: $(2)/8_route.odb flow/eco.tcl flow/budget_reference.tcl flow/libs.tcl flow/$(1).settings.tcl flow/$(1).route_settings.tcl \
              constraints/$(1).func.sdc $$(wildcard $$(TOOL_HOOKS)/$(1).eco.tcl) \
              $$(wildcard $$(TOOL_HOOKS)/$(1).revision_$$(REVISION).tcl) FORCE
	$$(checksum)
$(2)/8_eco.odb: $(2)/eco.sum
	$$(if $(5),$$(call back_stage,$(1)) ECO_INPUT=8_route ECO_OUTPUT=8_eco1 $$(PNR) flow/eco.tcl > $(2)/8_eco1.log 2>&1)
	$$(if $(5),$$(call back_stage,$(1)) ECO_INPUT=8_eco1 ECO_OUTPUT=8_eco2 $$(PNR) flow/eco.tcl > $(2)/8_eco2.log 2>&1)
	$$(call back_stage,$(1)) ECO_INPUT=$(if $(5),8_eco2,8_route) ECO_OUTPUT=8_eco $$(PNR) flow/eco.tcl > $(2)/8_eco.log 2>&1

$(2)/final.sum: $(2)/8_eco.odb flow/final.tcl flow/libs.tcl flow/$(1).settings.tcl constraints/$(1).func.sdc $$(wildcard $$(TOOL_HOOKS)/$(1).final.tcl) FORCE
	$$(checksum)
$(2)/9_final.odb: $(2)/final.sum
	$$(call back_stage,$(1)) $$(PNR) flow/final.tcl > $(2)/9_final.log 2>&1

$(2)/6_cts.def: $(2)/6_cts.odb
$(2)/7_grt.def: $(2)/7_grt.odb
$(2)/8_route.def: $(2)/8_route.odb
$(2)/8_eco.def $(2)/8_eco.v: $(2)/8_eco.odb
$(2)/9_final.def $(2)/9_final.v $(2)/9_final_SS.spef $(2)/9_final_TT.spef $(2)/9_final_FF.spef: $(2)/9_final.odb

$(2)/gds.sum: $(2)/9_final.def $(4) flow/gds.py FORCE
	$$(checksum)
$(2)/$(1).gds: $(2)/gds.sum
	$$(call stage,$(1)) BLOCK_LAYOUTS="$(4)" $$(GDS_MERGE) > $(2)/gds.log 2>&1

$(2)/6_cts.png $(2)/8_route.png $(2)/8_eco.png $(2)/9_final.png: $(2)/%.png: $(2)/%.def flow/image.tcl
	$$(call stage,$(1)) STAGE=$$* QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(2)/$$*.image.log 2>&1
endef

# ===========================================================================
# Slice
# ===========================================================================

slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn:       $(SLICE)/3_pdn.odb
slice-scan:      $(SLICE)/4_scan.odb
slice-place:     $(SLICE)/5_place.odb slice-image
slice-image:     $(SLICE)/5_place.png
slice-cts:       $(SLICE)/6_cts.odb $(SLICE)/6_cts.png
slice-route:     $(SLICE)/8_eco.odb $(SLICE)/8_eco.png
slice-final:     $(SLICE)/9_final.odb $(SLICE)/9_final.png
slice-gds:       $(SLICE)/vfu_slice.gds
slice-views:     $(SLICE)/vfu_slice.lef

$(SLICE)/synth.sum: $(RTL) constraints/vfu_slice.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(checksum)
$(SLICE)/1_synth.v: $(SLICE)/synth.sum
	SYNTH_TOP=vfu_slice SYNTH_OUT=$(SLICE) SYNTH_FILES=$(RTL_LIST) SYNTH_BLACKBOXES= \
	SYNTH_SDC=constraints/vfu_slice.func.sdc \
	SYNTH_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	$(SYNTH) > $(SLICE)/1_synth.log 2>&1

$(SLICE)/floorplan.sum: $(SLICE_NETLIST) flow/floorplan.tcl flow/libs.tcl flow/scan_swap.tcl \
                        flow/vfu_slice.settings.tcl flow/vfu_slice.macros.tcl flow/vfu_slice.pins.tcl \
                        flow/vfu_slice.regions.tcl \
                        constraints/vfu_slice.func.sdc FORCE
	$(checksum)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sum
	$(call stage,vfu_slice) FROZEN_NETLIST=$(SLICE_NETLIST) $(PNR) flow/floorplan.tcl > $(SLICE)/2_floorplan.log 2>&1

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
                    $(wildcard flow/vfu_slice.*_place.tcl) $(wildcard $(TOOL_HOOKS)/vfu_slice.place.tcl) $(wildcard $(TOOL_HOOKS)/vfu_slice.revision_$(REVISION).tcl) \
                    constraints/vfu_slice.func.sdc FORCE
	$(checksum)
$(SLICE)/5_place.odb: $(SLICE)/place.sum
	$(call stage,vfu_slice) $(PNR) flow/place.tcl > $(SLICE)/5_place.log 2>&1

$(SLICE)/5_place.png: $(SLICE)/5_place.odb flow/image.tcl
	$(call stage,vfu_slice) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(SLICE)/image.log 2>&1

$(eval $(call back_end,vfu_slice,$(SLICE)))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The timing view is written from the functional constraints without their
# port drivers.
$(SLICE)/view.sdc: constraints/vfu_slice.func.sdc
	grep -v set_driving_cell $< > $@

ifeq ($(SLICE_VIEWS_FROM),place)
SLICE_VIEW_SOURCE := $(SLICE)/5_place.odb
else ifeq ($(SLICE_VIEWS_FROM),cts)
SLICE_VIEW_SOURCE := $(SLICE)/6_cts.odb
else
SLICE_VIEW_SOURCE := $(SLICE)/9_final.odb $(SLICE)/9_final_SS.spef $(SLICE)/9_final_TT.spef $(SLICE)/9_final_FF.spef
endif

$(SLICE)/views.sum: $(SLICE_VIEW_SOURCE) $(SLICE)/view.sdc flow/views.tcl flow/libs.tcl FORCE
	$(checksum)
$(SLICE)/vfu_slice.lef: $(SLICE)/views.sum
	$(call stage,vfu_slice) VIEW_SOURCE=$(SLICE_VIEWS_FROM) CORNER=SS $(PNR) flow/views.tcl > $(SLICE)/10_views_SS.log 2>&1
	$(call stage,vfu_slice) VIEW_SOURCE=$(SLICE_VIEWS_FROM) CORNER=TT $(PNR) flow/views.tcl > $(SLICE)/10_views_TT.log 2>&1
	$(call stage,vfu_slice) VIEW_SOURCE=$(SLICE_VIEWS_FROM) CORNER=FF $(PNR) flow/views.tcl > $(SLICE)/10_views_FF.log 2>&1
$(SLICE)/vfu_slice_slow.lib $(SLICE)/vfu_slice_typical.lib $(SLICE)/vfu_slice_fast.lib: $(SLICE)/vfu_slice.lef

# ===========================================================================
# Top
# ===========================================================================

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-scan:      $(TOP)/4_scan.odb
top-place:     $(TOP)/5_place.odb top-image
top-image:     $(TOP)/5_place.png
top-cts:       $(TOP)/6_cts.odb $(TOP)/6_cts.png
top-route:     $(TOP)/8_eco.odb $(TOP)/8_eco.png
top-final:     $(TOP)/9_final.odb $(TOP)/9_final.png
top-gds:       $(TOP)/vfu_top.gds

SLICE_VIEWS := $(SLICE)/vfu_slice.lef $(SLICE)/vfu_slice_slow.lib

$(TOP)/synth.sum: $(RTL) $(SLICE)/vfu_slice_slow.lib constraints/vfu_top.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(checksum)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	SYNTH_TOP=vfu_top SYNTH_OUT=$(TOP) SYNTH_FILES=$(RTL_LIST) SYNTH_BLACKBOXES=vfu_slice \
	SYNTH_SDC=constraints/vfu_top.func.sdc SYNTH_MACRO_LIBS=$(SLICE)/vfu_slice_slow.lib \
	$(SYNTH) > $(TOP)/1_synth.log 2>&1

$(TOP)/floorplan.sum: $(TOP_NETLIST) $(SLICE_VIEWS) flow/floorplan.tcl flow/libs.tcl flow/scan_swap.tcl \
                      flow/vfu_top.settings.tcl flow/vfu_top.macros.tcl flow/vfu_top.pins.tcl \
                      flow/vfu_top.regions.tcl constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call stage,vfu_top) FROZEN_NETLIST=$(TOP_NETLIST) $(PNR) flow/floorplan.tcl > $(TOP)/2_floorplan.log 2>&1

$(TOP)/pdn.sum: $(TOP)/2_floorplan.odb flow/pdn.tcl flow/libs.tcl flow/vfu_top.grid.tcl flow/vfu_top.settings.tcl FORCE
	$(checksum)
$(TOP)/3_pdn.odb: $(TOP)/pdn.sum
	$(call stage,vfu_top) $(PNR) flow/pdn.tcl > $(TOP)/3_pdn.log 2>&1

$(TOP)/scan.sum: $(TOP)/3_pdn.odb $(TOP_SEED) flow/scan.tcl flow/libs.tcl flow/scan_stitch.tcl flow/vfu_top.settings.tcl \
                 constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/4_scan.odb: $(TOP)/scan.sum
	$(call stage,vfu_top) SEED_POSITIONS=$(TOP_SEED) $(PNR) flow/scan.tcl > $(TOP)/4_scan.log 2>&1

$(TOP)/place.sum: $(TOP)/4_scan.odb $(TOP_ORDER) flow/place.tcl flow/libs.tcl flow/vfu_top.settings.tcl \
                  $(wildcard flow/vfu_top.*_place.tcl) $(wildcard $(TOOL_HOOKS)/vfu_top.place.tcl) $(wildcard $(TOOL_HOOKS)/vfu_top.revision_$(REVISION).tcl) \
                  constraints/vfu_top.func.sdc FORCE
	$(checksum)
$(TOP)/5_place.odb: $(TOP)/place.sum
	$(call stage,vfu_top) SCAN_ORDER=$(TOP_ORDER) $(PNR) flow/place.tcl > $(TOP)/5_place.log 2>&1

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/image.tcl
	$(call stage,vfu_top) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(TOP)/image.log 2>&1

# The slice's typical and fast views come in at the clock tree, and its GDS
# at the merge.
$(eval $(call back_end,vfu_top,$(TOP),$(SLICE)/vfu_slice_typical.lib $(SLICE)/vfu_slice_fast.lib,$(SLICE)/vfu_slice.gds,three_rounds))

# ===========================================================================
# Frozen netlists for revision B
# ===========================================================================

# The top's core chains are reordered at placement, and revision B takes
# that order from revision A's placement.
ifeq ($(REVISION),b)
$(SLICE_NETLIST) $(TOP_NETLIST) $(TOP_ORDER) $(TOP_SEED): FORCE
	$(MAKE) REVISION=a $@
else
$(TOP)/9_final.positions: $(TOP)/9_final.odb flow/positions.tcl
	$(call stage,vfu_top) POSITIONS_STAGE=9_final $(PNR) flow/positions.tcl > $(TOP)/9_final.positions.log 2>&1
$(TOP)/5_place.scan_order: $(TOP)/5_place.odb flow/scan_order.tcl
	$(call stage,vfu_top) ORDER_STAGE=5_place $(PNR) flow/scan_order.tcl > $(TOP)/5_place.order.log 2>&1
endif

# ===========================================================================
# Checks
# ===========================================================================

check-floorplan: $(SLICE)/5_place.odb $(TOP)/5_place.odb
	$(call stage,vfu_slice) $(PNR) scripts/check_floorplan.tcl
	$(call stage,vfu_top) $(PNR) scripts/check_floorplan.tcl

# Static IR drop of both levels added per rail, from their whole sign-off
# runs (a missing report or a drop over 3% fails)
ir-budget:
	python3 scripts/ir_budget.py $(BUILD)/signoff/vfu_slice$(CONFIG)/report.json $(BUILD)/signoff/vfu_top$(CONFIG)/report.json

# Pictures of the routed levels in doc/images, scaled down to 600 and 1200
# pixels wide with 256 colours
IMAGE_SUFFIX := $(if $(filter b,$(REVISION)),_revb)

doc-images: $(SLICE)/9_final.png $(TOP)/9_final.png
	convert $(SLICE)/9_final.png -resize 600x -colors 256 doc/images/vfu_slice$(IMAGE_SUFFIX)_routed.png
	convert $(TOP)/9_final.png -resize 1200x -colors 256 doc/images/vfu_top$(IMAGE_SUFFIX)_routed.png

# West, east and south pins of the two revisions' tops, and the order of
# their north pins
PINS_BASE     ?= $(BUILD)/vfu_top/9_final.def
PINS_REVISION ?= $(BUILD)/revb/vfu_top/9_final.def

compare-pins:
	python3 scripts/compare_pins.py $(PINS_BASE) $(PINS_REVISION)

# Bad input, which must fail: revision A's top with its first west pin
# moved one track (48 nm) north
compare-pins-moved:
	@mkdir -p $(BUILD)/checks/pins
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
	  m=re.search(r'(- pix_\S+ .*?PLACED \( \d+ )(\d+)', t, re.S); \
	  sys.stdout.write(t[:m.start(2)] + str(int(m.group(2)) + 48) + t[m.end(2):])" \
	  $(PINS_BASE) > $(BUILD)/checks/pins/moved.def
	! python3 scripts/compare_pins.py $(PINS_BASE) $(BUILD)/checks/pins/moved.def

count-vt: $(SLICE)/5_place.odb $(TOP)/5_place.odb
	python3 scripts/count_vt.py $(SLICE)/5_place.v $(TOP)/5_place.v

# Clock arrival at the slice's port registers, and at the top's port
# registers and slice clock pins with every slice linked in, one mode and
# corner a session. A pin more than SKEW_WINDOW ps from the mean of its
# group fails. Every session runs, and the target fails if any of them does.
SKEW_WINDOW  ?= 34
SKEW_MODES   ?= func shift
SKEW_CORNERS ?= SS TT FF
SKEW_THREADS ?= 2
SKEW_OUT     ?= $(BUILD)/checks/skew/rev$(REVISION)

# $(1) level, $(2) its folder, $(3) the slice's folder, $(4) report and log
# without their extension
skew_session = SKEW_LEVEL=$(1) SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_WINDOW=$(SKEW_WINDOW) \
               SKEW_NETLIST=$(2)/9_final.v SKEW_SPEF=$(2)/9_final_$$corner.spef SKEW_SDC=constraints/$(1).$$mode.sdc \
               SKEW_SLICE_NETLIST=$(3)/9_final.v SKEW_SLICE_SPEF=$(3)/9_final_$$corner.spef \
               SKEW_REPORT=$(4).rpt THREADS=$(SKEW_THREADS) $(PNR) scripts/clock_skew.tcl > $(4).log 2>&1

skew_run = $(call skew_session,$(1),$(2),$(SLICE),$(3)) || failed=1; \
           grep -h "^clock_skew" $(3).log || tail -n 3 $(3).log

.PHONY: clock-skew clock-skew-shifted

clock-skew:
	@mkdir -p $(SKEW_OUT)
	@failed=0; \
	for mode in $(SKEW_MODES); do \
	  for corner in $(SKEW_CORNERS); do \
	    $(call skew_run,vfu_slice,$(SLICE),$(SKEW_OUT)/vfu_slice.$$mode.$$corner); \
	    $(call skew_run,vfu_top,$(TOP),$(SKEW_OUT)/vfu_top.$$mode.$$corner); \
	  done; \
	done; \
	exit $$failed

# Bad input, which must fail: revision A's top in the functional mode at SS
# with 60 ps added into the buffer that drives one slice's clock pin. The
# check must fail on that pin.
SKEW_DELAYED := u_slice0/clk
SKEW_SHIFTED := $(BUILD)/checks/skew/shifted/vfu_top.func.SS

clock-skew-shifted:
	@mkdir -p $(dir $(SKEW_SHIFTED))
	@mode=func; corner=SS; \
	SKEW_DELAYED_PIN=$(SKEW_DELAYED) SKEW_ADDED_DELAY=60 \
	$(call skew_session,vfu_top,$(BUILD)/vfu_top,$(BUILD)/vfu_slice,$(SKEW_SHIFTED)); \
	status=$$?; grep -h "^clock_skew: \(bad\|FAIL\|PASS\)" $(SKEW_SHIFTED).log; \
	test $$status -eq 1 && grep -q "^clock_skew: FAIL .*$(SKEW_DELAYED) [0-9.]* ps from the mean of the slice clock pins" $(SKEW_SHIFTED).log

# Bad input, which must fail: stage logs written for the slice, each beside
# a passing top. The slice misses setup far beyond its pending row and just
# past the row's tolerance, misses hold, meets timing, or is read against a
# pending list whose row has lost its tolerance. The row's own figures, and
# those one rounding step worse, must still pass.
SLACK_BAD := $(BUILD)/checks/slack

# $(1) case, $(2) slice setup and hold, $(3) pending list
slack_case = mkdir -p $(SLACK_BAD)/$(1)/vfu_slice $(SLACK_BAD)/$(1)/vfu_top; \
             printf 'worst slack max %s\nworst slack min %s\n' $(2) > $(SLACK_BAD)/$(1)/vfu_slice/8_eco.log; \
             printf 'worst slack max 7.7\nworst slack min 1.0\n' > $(SLACK_BAD)/$(1)/vfu_top/8_eco.log; \
             python3 scripts/check_slack.py $(3) $(SLACK_BAD)/$(1)/vfu_slice/8_eco.log $(SLACK_BAD)/$(1)/vfu_top/8_eco.log \
               > $(SLACK_BAD)/$(1).log 2>&1; \
             status=$$?; sed 's/^/$(1): /' $(SLACK_BAD)/$(1).log

.PHONY: slack-check-bad

slack-check-bad:
	@rm -rf $(SLACK_BAD)
	@$(call slack_case,beyond,-60.0 -25.0,signoff/pending); test $$status -eq 1 && \
	  grep -q "^check_slack: FAIL vfu_slice: setup -60.0 ps at SS, [0-9.]* ps worse than the pending row's" $(SLACK_BAD)/beyond.log && \
	  grep -q "^check_slack: FAIL vfu_slice: hold -25.0 ps at FF, and the pending row lists no hold miss" $(SLACK_BAD)/beyond.log
	@$(call slack_case,edge,-4.3 0.9,signoff/pending); test $$status -eq 1 && \
	  grep -q "^check_slack: FAIL vfu_slice: setup -4.3 ps at SS, 0.2 ps worse than the pending row's -4.1 ps" $(SLACK_BAD)/edge.log
	@$(call slack_case,hold,-4.1 -0.1,signoff/pending); test $$status -eq 1 && \
	  grep -q "^check_slack: FAIL vfu_slice: hold -0.1 ps at FF, and the pending row lists no hold miss" $(SLACK_BAD)/hold.log
	@$(call slack_case,met,5.4 8.3,signoff/pending); test $$status -eq 1 && \
	  grep -q "^check_slack: FAIL vfu_slice: meets timing (.*), so its routed_slack row no longer describes" $(SLACK_BAD)/met.log
	@sed 's/ tolerance=[0-9.]*//' signoff/pending > $(SLACK_BAD)/pending.untoleranced
	@$(call slack_case,unreadable,-4.1 0.9,$(SLACK_BAD)/pending.untoleranced); test $$status -eq 1 && \
	  grep -q "^check_slack: FAIL unreadable routed_slack row" $(SLACK_BAD)/unreadable.log
	@$(call slack_case,listed,-4.1 0.9,signoff/pending); test $$status -eq 0 && \
	  grep -q "^check_slack: PENDING vfu_slice: setup -4.1 ps at SS, hold +0.9 ps at FF" $(SLACK_BAD)/listed.log
	@$(call slack_case,rounded,-4.2 0.9,signoff/pending); test $$status -eq 0 && \
	  grep -q "^check_slack: PENDING vfu_slice: setup -4.2 ps at SS, hold +0.9 ps at FF" $(SLACK_BAD)/rounded.log

# Constraints and taps of the placed DEF, before routing
$(SLICE)/5_place.def: $(SLICE)/5_place.odb
$(TOP)/5_place.def: $(TOP)/5_place.odb

slice-early: $(SLICE)/5_place.def
	signoff run signoff/vfu_slice$(CONFIG).toml --early $< --out $(BUILD)/signoff/vfu_slice$(CONFIG).early

top-early: $(TOP)/5_place.def
	signoff run signoff/vfu_top$(CONFIG).toml --early $< --out $(BUILD)/signoff/vfu_top$(CONFIG).early

# ===========================================================================
# Function and integration
# ===========================================================================

include model/model.mk
include tools/checks.mk

.PHONY: function ci signoff

# Lock, design description, testbench, mutants and coverage, with the slice
# tested in place
function:
	signoff run signoff/vfu_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/vfu_top.function
	signoff run signoff/vfu_slice.toml --only design,coverage --out $(BUILD)/signoff/vfu_slice.function

ci:
	scripts/ci_steps.sh

# Both revisions from RTL to GDS, the four whole sign-off runs and every
# project check, one verdict line a step. Outside continuous integration.
signoff:
	THREADS=$(THREADS) scripts/signoff_steps.sh

# ===========================================================================
# Hand-off views of the top
# ===========================================================================

# The views are made from the final layout where the flow left it, and the
# stages are not prerequisites, so a missing layout fails here instead of
# starting a layout run.
HANDOFF       := $(BUILD)/handoff/$(REVISION)
HANDOFF_VIEWS := $(HANDOFF)/vfu_top
HANDOFF_FILES := vfu_top.gds vfu_top.lef vfu_top.pins.csv vfu_top_slow.lib vfu_top_typical.lib vfu_top_fast.lib \
                 vfu_top.v vfu_top_slow.spef vfu_top_typical.spef vfu_top_fast.spef vfu_top.func.sdc vfu_top.shift.sdc
HANDOFF_SOURCES := $(TOP)/9_final.odb $(TOP)/9_final.v $(TOP)/9_final_SS.spef $(TOP)/9_final_TT.spef \
                   $(TOP)/9_final_FF.spef $(TOP)/vfu_top.gds $(SLICE)/vfu_slice.lef $(SLICE)/vfu_slice_slow.lib \
                   $(SLICE)/vfu_slice_typical.lib $(SLICE)/vfu_slice_fast.lib

HANDOFF_CORNER_slow    := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast    := FF

handoff_model = $(call stage,vfu_top) CORNER=$(1) HANDOFF=$(HANDOFF_VIEWS) HANDOFF_STEP=model \
                HANDOFF_SDC=$(HANDOFF)/view.sdc $(PNR) flow/handoff.tcl > $(HANDOFF)/model_$(1).log 2>&1

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_VIEWS)/MANIFEST.sha256

$(HANDOFF)/sources.sum: $(HANDOFF)/view.sdc constraints/vfu_top.func.sdc constraints/vfu_top.shift.sdc \
                        flow/handoff.tcl flow/libs.tcl FORCE
	@mkdir -p $(HANDOFF_VIEWS)
	@sha256sum $(filter-out FORCE,$^) $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Timing views without the port drivers, as for the slice
$(HANDOFF)/view.sdc: constraints/vfu_top.func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(HANDOFF_VIEWS)/vfu_top.lef: $(HANDOFF)/sources.sum
	$(call handoff_model,SS)
	$(call handoff_model,TT)
	$(call handoff_model,FF)
$(HANDOFF_VIEWS)/vfu_top.pins.csv $(HANDOFF_VIEWS)/vfu_top_slow.lib $(HANDOFF_VIEWS)/vfu_top_typical.lib \
$(HANDOFF_VIEWS)/vfu_top_fast.lib: $(HANDOFF_VIEWS)/vfu_top.lef

# Each mode's constraints with the reference register written out, because
# the project's own copies need the sign-off helper of this machine to
# choose it
$(HANDOFF_VIEWS)/vfu_top.func.sdc $(HANDOFF_VIEWS)/vfu_top.shift.sdc: $(HANDOFF_VIEWS)/vfu_top.%.sdc: $(HANDOFF)/sources.sum
	$(call stage,vfu_top) CORNERS="SS FF" HANDOFF=$(HANDOFF_VIEWS) HANDOFF_STEP=constraints HANDOFF_MODE=$* \
	$(PNR) flow/handoff.tcl > $(HANDOFF)/constraints_$*.log 2>&1

$(HANDOFF_VIEWS)/vfu_top.gds: $(HANDOFF)/sources.sum
	cp $(TOP)/vfu_top.gds $@
$(HANDOFF_VIEWS)/vfu_top.v: $(HANDOFF)/sources.sum
	cp $(TOP)/9_final.v $@
$(HANDOFF_VIEWS)/vfu_top_slow.spef $(HANDOFF_VIEWS)/vfu_top_typical.spef $(HANDOFF_VIEWS)/vfu_top_fast.spef: \
$(HANDOFF_VIEWS)/vfu_top_%.spef: $(HANDOFF)/sources.sum
	cp $(TOP)/9_final_$(HANDOFF_CORNER_$*).spef $@

$(HANDOFF_VIEWS)/MANIFEST.sha256: $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES))
	cd $(HANDOFF_VIEWS) && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256

# ---------------------------------------------------------------------------
# Readback
# ---------------------------------------------------------------------------

HANDOFF_CHECK = python3 scripts/handoff_check.py --layout-tool "$(PNR)" --slice-lib SS=$(SLICE)/vfu_slice_slow.lib \
                --slice-lib TT=$(SLICE)/vfu_slice_typical.lib --slice-lib FF=$(SLICE)/vfu_slice_fast.lib

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_VIEWS) --out $(HANDOFF)/check

# Bad input, which must fail: a copy of the views with the fast Liberty cut
# short and a manifest that agrees with it, so that only its read fails, and
# a copy without the typical parasitics
HANDOFF_BAD := $(HANDOFF)/bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF_VIEWS) $(HANDOFF_BAD)/truncated
	rm $(HANDOFF_BAD)/truncated/vfu_top_fast.lib $(HANDOFF_BAD)/truncated/MANIFEST.sha256
	head -n 2000 $(HANDOFF_VIEWS)/vfu_top_fast.lib > $(HANDOFF_BAD)/truncated/vfu_top_fast.lib
	cd $(HANDOFF_BAD)/truncated && sha256sum $(HANDOFF_FILES) > MANIFEST.sha256
	$(HANDOFF_CHECK) $(HANDOFF_BAD)/truncated --out $(HANDOFF_BAD)/truncated.check > $(HANDOFF_BAD)/truncated.log 2>&1; \
	  status=$$?; grep "FAIL" $(HANDOFF_BAD)/truncated.log; \
	  test $$status -eq 1 && grep -q "FAIL vfu_top_fast.lib" $(HANDOFF_BAD)/truncated.log
	cp -al $(HANDOFF_VIEWS) $(HANDOFF_BAD)/missing
	rm $(HANDOFF_BAD)/missing/vfu_top_typical.spef
	$(HANDOFF_CHECK) $(HANDOFF_BAD)/missing --out $(HANDOFF_BAD)/missing.check > $(HANDOFF_BAD)/missing.log 2>&1; \
	  status=$$?; grep "FAIL" $(HANDOFF_BAD)/missing.log; \
	  test $$status -eq 1 && grep -q "FAIL vfu_top_typical.spef is listed" $(HANDOFF_BAD)/missing.log
