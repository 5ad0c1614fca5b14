# ============================================================================
# settings_macro_overlap.mk : SRAM columns closer than a macro's width
# ============================================================================
# The macro placer refuses the overlap itself (MPL-0041), and the flow's own
# check reports the same fault as FLW-0030 where a placement slips past it.
# expect: overlap
SRAM_COLUMN_X       = 400 600
