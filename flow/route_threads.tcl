# ---------------------------------------------------------------------------
# route_threads.tcl : thread count of detailed routing (PRE_DETAIL_ROUTE_TCL)
# ---------------------------------------------------------------------------

# Detailed routing is most of a build (1 h 35 min of run 30's 2 h 31 min at
# eight threads), and no other stage runs beside it within one build, so it
# takes FDL_ROUTE_THREADS threads, whatever NUM_CORES gives the other stages.
# The count is fixed, so that a build repeats: the router's result may depend
# on it, and every release build uses the same.
if {![info exists ::env(FDL_ROUTE_THREADS)] || ![string is integer -strict $::env(FDL_ROUTE_THREADS)]
    || $::env(FDL_ROUTE_THREADS) < 1} {
  utl::error FLW 962 "FDL_ROUTE_THREADS is not set to a thread count."
}
set_thread_count $::env(FDL_ROUTE_THREADS)
puts "Detailed routing on $::env(FDL_ROUTE_THREADS) threads"
