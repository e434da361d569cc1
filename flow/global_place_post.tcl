# ---------------------------------------------------------------------------
# global_place_post.tcl : scan chains, then spare clusters
# ---------------------------------------------------------------------------

# Spares are plain flops and tied gates, so the stitch never sees them
source flow/scan_stitch.tcl
source flow/spares.tcl
