# Timing waiver of a routed level
# A pending row waives a timing miss of the flow only within what it names,
# in a clause for each check that misses:
#   waiver: hold down to -0.0005 ns at ENDPOINT ENDPOINT;
# A miss of a check the row does not name, below its slack or at an endpoint
# it does not list stays a failure.

proc pending_rows {path} {
    set rows [dict create]
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> name text]} {
            dict set rows $name $text
        }
    }
    close $channel
    return $rows
}

# Problems of one check against the row, none when the row covers the miss
proc waiver_problems {row check worst endpoints} {
    set clause "waiver: $check down to (-?\[0-9\]+(?:\\.\[0-9\]+)?) ns at (\[^;\]+);"
    if {![regexp $clause $row -> bound named]} {
        return [list "the row names no $check waiver"]
    }
    set named [lsearch -all -inline -not -exact [split [string trim $named] " "] {}]
    set problems {}
    if {$worst < $bound} {
        lappend problems [format "%s %.4f ns is below the row's %s ns" $check $worst $bound]
    }
    foreach endpoint $endpoints {
        if {[lsearch -exact $named $endpoint] < 0} {
            lappend problems "$check misses at $endpoint, which the row does not name"
        }
    }
    return $problems
}
