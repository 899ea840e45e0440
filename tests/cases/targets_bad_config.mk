# ==============================================================================
# targets_bad_config.mk : engine outline settings off their targets
# ==============================================================================

export ENGINE_UTILIZATION  = 60
export ENGINE_ASPECT       = 1
