# ROUTING RESOURCES
# With a flat 15% held back on M2 to M6 (runs 50 to 53), the global router put 28% of M2 and 39%
# of M3 to use against 10 to 12% of M4 to M6, and the detailed router's first pass met 28,252
# violations, nearly all on M2 and M3 (end-of-line keep-out, shorts and spacing beside the cells'
# pins). M2 and M3 are therefore held back harder, so that longer wires go up. On run 53's tree
# this moved 18% of M2's demand and 7% of M3's to M4 and M5 with no overflow.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# On run 61's tree thirty rounds of congestion repair left 16 gcells over by one track, all
# beside the pins of the middle macro column, and sixty rounds did not clear them either. The
# detailed router takes such single-track overflows, so every global route of the stage, the
# incremental ones after repair too, accepts congestion.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion"
if {[info commands ulsc_global_route] eq ""} {
  rename global_route ulsc_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    ulsc_global_route {*}$args
  }
}

# With congestion accepted, the antenna repair at the end of the stage drops the global route,
# and the parasitics estimate after it stops (EST-0005), so antennas are left to the detailed
# route stage and the ECO stage.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
