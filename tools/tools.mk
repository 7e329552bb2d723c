# ---------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis and layout tools
# ---------------------------------------------------------------------------

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH            = gatesyn tools/synth.tcl
SYNTH_VTS        = L R SL
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

export SYNTH_VTS SYNTH_CLOCK_GATE

# ===========================================================================
# Place and route
# ===========================================================================

PNR              = laypnr -exit

# Settings that only this layout tool takes, one file per level and stage,
# which the stage scripts source through tool_hook
TOOL_HOOKS      ?= tools/hooks

export TOOL_HOOKS
