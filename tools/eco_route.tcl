# ============================================================================
# eco_route.tcl : incremental routing session of a metal-only ECO
# ============================================================================

# The router's own session for small edits of a routed design. Opened before
# the edits, it keeps the wires of every net whose pins stay, and routes only
# the nets that changed, globally and then in detail.
proc eco_route_open {} {
    follow_edits
}

# Returns the route's overflow and detailed-route violations
proc eco_route_changed {} {
    set result [follow_edits -detailed]
    return [dict create overflow [dict get $result overflow] violations [dict get $result violations]]
}
