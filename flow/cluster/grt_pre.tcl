# ============================================================================
# grt_pre.tcl : clock nets routed first, close to their shortest
# ============================================================================

# Each clock net gets a length bound of 1.3 times its expected Steiner
# length plus 10 um, so that the router lays the clock nets before the
# signal nets and does not detour them round the crowded bands. The
# expected length is the pins' half-perimeter, scaled by 0.35 sqrt(pins)
# for nets of more than eight pins, as for pins spread over their box. In
# release 1.3 the global route's detours took the clock's skew from 25 ps
# after the tree to 131 ps (run C9).
set block [ord::get_db_block]
set bounded 0
set longest 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pins [llength $xs]
    if {$pins < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                    / double([$block getDbUnitsPerMicron])}]
    set expected [expr {$span * max(1.0, 0.35 * sqrt($pins))}]
    set bound [expr {1.3 * $expected + 10.0}]
    set found [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {[llength $found] != 1} {
        utl::error FLW 1015 "grt_pre: clock net [$net getName] not found by the timer"
    }
    set_net_routing -max_length [format %.1f $bound] $found
    set longest [expr {max($longest, $bound)}]
    incr bounded
}
utl::info FLW 1014 [format "grt_pre: %d clock nets bounded in length, longest bound %.1f um" $bounded $longest]
