# options of the layout tool's own, which the OpenROAD stages in flow/ take as variables

# The tree builder spends skew on data paths unless a bound is given. 0.3 ns keeps every
# domain well inside its 0.6 ns skew budget, with room for what routing adds.
set clock_tree_options {-max_skew 0.3}

# The router leaves an edge over its adjusted capacity alone once real tracks remain there,
# which it tells in its last overflow line ("0 edges short of tracks") and in the note "all
# have free tracks". Up to four such tracks are left to detailed routing.
proc routable_overflow {route_log overflow} {
    set short_edges {}
    foreach line [split $route_log "\n"] {
        if {[regexp {Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> short]} {
            set short_edges $short
        }
    }
    if {$short_edges eq "" || $short_edges > 0 || $overflow > 4} { return 0 }
    return [string match "*all have free tracks*" $route_log]
}
