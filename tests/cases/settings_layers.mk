# ============================================================================
# settings_layers.mk : signals allowed onto TopMetal2
# ============================================================================
# expect: FAIL layers
MAX_ROUTING_LAYER   = TopMetal2
