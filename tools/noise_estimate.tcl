# ----------------------------------------------------------------------------
# noise_estimate.tcl
# laypnr's noise estimate of nets, written as TSV
# ----------------------------------------------------------------------------

# rc::thrown_nets needs parasitics in the session. Its first element is the
# aggressor edge in ps, then one entry per judged net: net, estimate and bound
# as shares of the supply, holding time constant and limit time constant in
# ps. A limit of 3.4e38 means the bound stays under the receiver's limit at
# any driver, and is written as a dash.
proc write_noise_estimate {path} {
    set result [rc::thrown_nets 0]
    set edge [lindex $result 0]
    if {![string is double -strict $edge]} { error "noise: no aggressor edge from rc::thrown_nets" }

    set handle [open $path w]
    puts $handle "# edge_ps [format %.3f $edge]"
    puts $handle [join {net kind estimate bound time_constant_ps limit_ps} "\t"]
    foreach {kind entries} [list reset [lrange $result 1 end] block [rc::thrown_at_blocks]] {
        foreach entry $entries {
            lassign $entry net estimate bound time limit
            foreach value [list $estimate $bound $time $limit] {
                if {![string is double -strict $value]} { close $handle; error "noise: unread entry $entry" }
            }
            set limit [expr {$limit > 1e30 ? "-" : [format %.1f $limit]}]
            puts $handle [join [list $net $kind [format %.4f $estimate] [format %.4f $bound] [format %.1f $time] $limit] "\t"]
        }
    }
    close $handle
    flow_message "noise: [expr {[llength $result] - 1}] nets judged, aggressor edge [format %.1f $edge] ps"

    # The tool's own warning (RSZ-9971), for the log
    rc::tell_thrown
}

# Nets whose estimate is over a share of the supply, as pairs of name and
# estimate, worst first.
proc noise_estimates {aim} {
    set result [rc::thrown_nets $aim]
    if {![string is double -strict [lindex $result 0]]} { error "noise: no aggressor edge from rc::thrown_nets" }
    set pairs {}
    foreach entry [lsort -real -decreasing -index 1 [lrange $result 1 end]] {
        lassign $entry net estimate
        if {![string is double -strict $estimate]} { error "noise: unread entry $entry" }
        lappend pairs $net $estimate
    }
    return $pairs
}
