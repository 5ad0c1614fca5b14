# ============================================================================
# settings_utilization.mk : utilization bound below the placed design
# ============================================================================
# expect: FAIL utilization
MAX_UTILIZATION_PCT = 40
