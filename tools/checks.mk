# ---------------------------------------------------------------------------
# checks.mk
# Project checks beside the sign-off command
# ---------------------------------------------------------------------------

# The checks read the levels' outputs where the flow left them and write
# only below CHECKS. They have no prerequisites on the flow's stages, so a
# missing input fails the check instead of starting a layout run.

CHECKS        ?= $(BUILD)/checks
CHECK_THREADS ?= 4

.PHONY: checks scan-shift scan-shift-swapped four-state four-state-unreset \
        equivalence equivalence-slice equivalence-top equivalence-mutated \
        flat-timing flat-timing-truncated flat-timing-all-registers

checks: scan-shift four-state equivalence flat-timing

# ===========================================================================
# Scan shift
# ===========================================================================

# The simulator takes the source list last. Cell models come from the kit,
# the macros from the project's models. The top runs with the slice's own
# netlist in every place, so each of the 40 chains is shifted end to end.
SCAN_SIM           = poppy sim -nospecify --top scan_shift_tb --threads $(CHECK_THREADS) -f
SCAN_SLICE_NETLIST ?= $(SLICE)/5_place.v
SCAN_TOP_NETLIST   ?= $(TOP)/5_place.v

SCAN_SHIFT = python3 scripts/scan_shift.py --models $(PLATFORM_DIR)/verilog/stdcell --simulator "$(SCAN_SIM)" \
             --macro rtl/models/fakeram_256x128.sv --macro rtl/models/fakeregfile_128x64.sv
SCAN_SLICE = $(SCAN_SHIFT) $(SCAN_SLICE_NETLIST) --top vfu_slice --chains 0-3:clk --clock clk
SCAN_TOP   = $(SCAN_SHIFT) $(SCAN_TOP_NETLIST) --top vfu_top --chains 32-37:clk,38-39:hclk \
             --through 0-31:u_slice:4 --box vfu_slice=$(SCAN_SLICE_NETLIST) --hierarchy --box-chains 0-3:clk \
             --clock clk --clock hclk --hold rst_n=1 --hold hresetn=1

scan-shift:
	$(SCAN_SLICE) --out $(CHECKS)/scan/vfu_slice
	$(SCAN_TOP) --out $(CHECKS)/scan/vfu_top

# Bad input, which must fail: a copy of each netlist with the scan inputs of two flops of
# different chains swapped. Both runs must fail, each with two chains whose
# scan_out carries the other chain's scan_in.
scan-shift-swapped:
	! $(SCAN_SLICE) --swap --out $(CHECKS)/scan/vfu_slice.swapped
	! $(SCAN_TOP) --swap --out $(CHECKS)/scan/vfu_top.swapped

# ===========================================================================
# Four-state reset simulation
# ===========================================================================

FOUR_STATE = tools/four_state.sh

four-state:
	THREADS=$(CHECK_THREADS) $(FOUR_STATE) $(CHECKS)/four_state

# Bad input, which must fail: one reset never asserted. Each run must fail with that
# domain's control outputs at x from its first checked edge.
four-state-unreset:
	! THREADS=$(CHECK_THREADS) $(FOUR_STATE) $(CHECKS)/four_state.no_core FOUR_STATE_NO_CORE_RESET
	! THREADS=$(CHECK_THREADS) $(FOUR_STATE) $(CHECKS)/four_state.no_fabric FOUR_STATE_NO_FABRIC_RESET

# ===========================================================================
# Equivalence
# ===========================================================================

# Each level's synthesized netlist and the layout's last netlist are proved
# against the RTL, both with the hints of the synthesis run. The layout's
# netlist is held in the functional mode (scan_en at 0, scan_out left out).
EQUIVALENCE    = tools/eqcheck/prove.sh
EQ_SLICE_SYNTH ?= $(SLICE)
EQ_TOP_SYNTH   ?= $(TOP)
EQ_SLICE_LAST  ?= $(SLICE)/5_place.v
EQ_TOP_LAST    ?= $(TOP)/5_place.v
EQ_RTL_ROOT    ?= .

export EQ_RTL_ROOT

equivalence: equivalence-slice equivalence-top

equivalence-slice:
	THREADS=$(CHECK_THREADS) $(EQUIVALENCE) vfu_slice $(CHECKS)/eq/vfu_slice $(EQ_SLICE_SYNTH) $(EQ_SLICE_LAST)

equivalence-top:
	THREADS=$(CHECK_THREADS) EQ_BOXES=vfu_slice EQ_CLOCKS="clk hclk" \
	$(EQUIVALENCE) vfu_top $(CHECKS)/eq/vfu_top $(EQ_TOP_SYNTH) $(EQ_TOP_LAST)

# Bad input, which must fail: the slice's last netlist with its first AND2 made an OR2. The
# proof of that netlist must end not equivalent (exit 1).
equivalence-mutated:
	@mkdir -p $(CHECKS)/eq
	sed '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(EQ_SLICE_LAST) > $(CHECKS)/eq/vfu_slice.mutated.v
	! THREADS=$(CHECK_THREADS) $(EQUIVALENCE) vfu_slice $(CHECKS)/eq/vfu_slice.mutated $(EQ_SLICE_SYNTH) \
	  $(CHECKS)/eq/vfu_slice.mutated.v

# ===========================================================================
# Flat timing
# ===========================================================================

# FLAT_INPUT=final reads the routed netlists and extracted parasitics, one
# file a corner where the name holds %. FLAT_INPUT=place is the dry run on
# the placed netlists, with each level's placement estimate written first.
FLAT_STA   = laypnr -exit
FLAT_INPUT ?= final

ifeq ($(FLAT_INPUT),place)
FLAT_TOP_NETLIST   ?= $(TOP)/5_place.v
FLAT_SLICE_NETLIST ?= $(SLICE)/5_place.v
FLAT_TOP_SPEF      ?= $(CHECKS)/flat/vfu_top.place.spef
FLAT_SLICE_SPEF    ?= $(CHECKS)/flat/vfu_slice.place.spef
FLAT_CLOCKS        ?= ideal
else
FLAT_TOP_NETLIST   ?= $(TOP)/9_final.v
FLAT_SLICE_NETLIST ?= $(SLICE)/9_final.v
FLAT_TOP_SPEF      ?= $(TOP)/9_final_%.spef
FLAT_SLICE_SPEF    ?= $(SLICE)/9_final_%.spef
FLAT_CLOCKS        ?= propagated
endif
FLAT_SESSIONS  ?= func:SS func:FF shift:SS shift:FF
FLAT_REFERENCE ?= top
FLAT_OUT       ?= $(CHECKS)/flat

flat_estimate = FLAT_ESTIMATE=$(1) FLAT_DB=$(2)/5_place.odb FLAT_SPEF=$(3) THREADS=$(CHECK_THREADS) \
                SLICE_LEF=$(SLICE)/vfu_slice.lef SLICE_LIB=$(SLICE)/vfu_slice_slow.lib \
                $(FLAT_STA) scripts/flat_timing.tcl > $(3).log 2>&1 || { tail -n 3 $(3).log; exit 1; }

session_mode   = $${session%:*}
session_corner = $${session\#*:}
session_name   = $(FLAT_OUT)/$(session_mode).$(session_corner)

flat_session = FLAT_MODE=$(session_mode) FLAT_CORNER=$(session_corner) FLAT_SDC=constraints/vfu_top.$(session_mode).sdc \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
               FLAT_TOP_SPEF=$(subst %,$(session_corner),$(1)) FLAT_SLICE_SPEF=$(subst %,$(session_corner),$(2)) \
               FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REFERENCE=$(FLAT_REFERENCE) FLAT_REPORT=$(session_name).rpt \
               THREADS=$(CHECK_THREADS) \
               $(FLAT_STA) scripts/flat_timing.tcl > $(session_name).log 2>&1

# Each session is one mode at one corner. Every session runs, and the
# target fails if any of them does.
flat-timing:
	@mkdir -p $(FLAT_OUT)
ifeq ($(FLAT_INPUT),place)
	$(call flat_estimate,vfu_slice,$(SLICE),$(FLAT_SLICE_SPEF))
	$(call flat_estimate,vfu_top,$(TOP),$(FLAT_TOP_SPEF))
endif
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  $(call flat_session,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)) || failed=1; \
	  grep -h "^flat_timing" $(session_name).log || tail -n 3 $(session_name).log; \
	done; \
	exit $$failed

# Bad input, which must fail: the slice's parasitics cut after its first 1,000 nets, in the
# shift mode at SS. The run must fail on drivers without parasitics inside
# every slice.
flat-timing-truncated: FLAT_OUT = $(CHECKS)/flat/truncated
flat-timing-truncated:
	@mkdir -p $(FLAT_OUT)
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(subst %,SS,$(FLAT_SLICE_SPEF)) > $(FLAT_OUT)/vfu_slice.spef
	@session=shift:SS; ! $(call flat_session,$(FLAT_TOP_SPEF),$(FLAT_OUT)/vfu_slice.spef); status=$$?; \
	  grep -h "^flat_timing" $(session_name).log; exit $$status

# Bad input, which must fail: the budget reference ranked over every register, the slices'
# included, before the parasitics are read, in the functional mode at FF.
# The run must fail on hold, which res_tready into the result merge misses.
flat-timing-all-registers: FLAT_OUT = $(CHECKS)/flat/all_registers
flat-timing-all-registers: FLAT_REFERENCE = all
flat-timing-all-registers:
	@mkdir -p $(FLAT_OUT)
	@session=func:FF; ! $(call flat_session,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)); status=$$?; \
	  grep -h "^flat_timing" $(session_name).log; \
	  [ $$status = 0 ] && grep -q "^flat_timing: FAIL func FF: .*hold slack -" $(session_name).log
