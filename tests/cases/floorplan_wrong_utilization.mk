# ---------------------------------------------------------------------------
# floorplan_wrong_utilization.mk : flow settings with a wrong utilization
# ---------------------------------------------------------------------------

export FDL_UTILIZATION   = 60
export FDL_ASPECT_RATIO  = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
