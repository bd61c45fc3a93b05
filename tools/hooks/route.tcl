# Detailed route options

# Give the router a wall-time limit, under which it keeps starting anew while the count of violations falls. Without
# one it stops as soon as the count falls slowly, which left 757 violations after an ECO of the top.
proc detailed_route_options {seconds} {
    return [list -droute_time_limit $seconds]
}
