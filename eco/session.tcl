# What the ECO stage's sessions share (eco/eco.tcl, eco/cleanup_session.tcl), sourced after the level's settings and
# the ECO settings: the routing layers and the end check on the router's violations.

# global routes of the routed database, for the new nets' parasitics, with the ceiling layer that keeps M7 open
# over the callers (flow/scripts/global_route.tcl); every later incremental global route takes the same layers
set ceiling [expr {[info exists global_route_ceiling] ? $global_route_ceiling : $max_routing_layer}]
# eco_route_regions ({x0 y0 x1 y1} um, layers, adjustment, repeated) takes capacity out of a crowded region for the
# stage's global routes, so that the guides of the nets that it routes again pass round it.
proc eco_global_layers {} {
  global ceiling routing_adjustment max_routing_layer eco_route_regions
  set_routing_layers -signal M2-$ceiling -clock M4-$ceiling
  foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  if {$ceiling ne $max_routing_layer} {
    set_global_routing_layer_adjustment $ceiling 1.0
  }
  if {[info exists eco_route_regions]} {
    foreach {box layers adjustment} $eco_route_regions {
      foreach layer $layers {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
      }
    }
  }
}
proc eco_detail_layers {} {
  global max_routing_layer
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}

# The stage stops on router violations left in its database. A round whose settings name eco_violations_left lets
# that many stand, for the next round to route again beside a keep-out (eco_reroute_source_violations in eco/eco.tcl); the
# signed-off database has none, which sign-off's DRC checks.
proc eco_check_violations {violations} {
  global eco_violations_left
  set allowed [expr {[info exists eco_violations_left] ? $eco_violations_left : 0}]
  if {$violations > $allowed} {
    error "eco: detailed route left $violations violations, $allowed allowed"
  }
  if {$violations} {
    puts "eco: detailed route left $violations violations, $allowed allowed for the next round"
  }
}
