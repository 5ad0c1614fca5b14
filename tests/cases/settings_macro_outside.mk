# ============================================================================
# settings_macro_outside.mk : east SRAM column past the core edge
# ============================================================================
# The macro placer refuses the placement itself (MPL-0034).
# expect: outside
SRAM_COLUMN_X       = 400 1500
