# ============================================================================
# bad.mk : flow settings that route above the slice's top layer
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
