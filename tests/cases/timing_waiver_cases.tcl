# Cases of the flow's timing waiver: tclsh tests/cases/timing_waiver_cases.tcl
source [file join [file dirname [info script]] .. .. flow scripts timing_waiver.tcl]

set endpoint {u_cmap_fifo.input_data\[36\]$_DFF_PN0_/D}
set row "waiver: hold down to -0.0005 ns at $endpoint; top: one input port path"

# expected outcome (pass or fail), check, worst slack, endpoints
set cases [list \
    [list pass hold -0.0004 [list $endpoint]] \
    [list pass hold -0.0005 [list $endpoint]] \
    [list fail hold -0.2 [list $endpoint]] \
    [list fail hold -0.0004 [list $endpoint {u_merger.out_data\[3\]$_DFF_PN0_/D}]] \
    [list fail setup -1.2 [list {u_kalman.u_multiplier.partial_high\[40\]$_DFF_P_/D}]] \
]

set failed 0
foreach case $cases {
    lassign $case expected check worst endpoints
    set problems [waiver_problems $row $check $worst $endpoints]
    set outcome [expr {[llength $problems] ? "fail" : "pass"}]
    set verdict [expr {$outcome eq $expected ? "PASS" : "FAIL"}]
    puts "$verdict: $check $worst at [llength $endpoints] endpoints gives $outcome ([join $problems {; }])"
    if {$verdict ne "PASS"} {
        set failed 1
    }
}

# A row without a clause waives nothing
set problems [waiver_problems "top: the final stage report reads hold -0.000 ns" hold -0.0004 [list $endpoint]]
if {[llength $problems] == 0} {
    puts "FAIL: a row without a waiver clause covered a hold miss"
    set failed 1
} else {
    puts "PASS: a row without a waiver clause covers nothing ($problems)"
}
exit $failed
