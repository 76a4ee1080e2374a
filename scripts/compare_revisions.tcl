# REV A AGAINST REV B AT THE ENDPOINTS THAT THE ECO LEFT ALONE
# Reads the outputs of scripts/revision_slack.tcl, rev A's and rev B's for one corner and mode, and gives the
# number of shared endpoints, those whose worst path is rev A's layout in rev B and the same path (the same
# pins) in both revisions, and for those the largest and the mean difference of slack (rev B minus rev A),
# the count that moved by more than 1 ps, and the worst slack of each revision over them. An endpoint whose
# worst path in rev B is rev A's layout but whose worst path in rev A is another one (rev A's ran through
# logic that rev B changed) is counted apart and not compared. A line without its four fields fails.
# Usage: tclsh compare_revisions.tcl LABEL REV_A_FILE REV_B_FILE
lassign $argv label file_a file_b
foreach {var file} [list slack_a $file_a slack_b $file_b] {
    set $var {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 4} {
            puts "FAIL compare $label: unparsed line in $file: [string range $line 0 200]"
            exit 1
        }
        lassign $line endpoint slack same path
        dict set $var $endpoint [list $slack $same $path]
    }
    close $channel
}
if {![dict size $slack_a] || ![dict size $slack_b]} {
    puts "FAIL compare $label: an input has no endpoint"
    exit 1
}
set shared 0
set same 0
set other_path 0
set largest 0.0
set largest_at ""
set sum 0.0
set moved 0
set worst_a ""
set worst_b ""
dict for {endpoint entry} $slack_b {
    if {![dict exists $slack_a $endpoint]} {
        continue
    }
    incr shared
    lassign $entry b unchanged path_b
    if {!$unchanged} {
        continue
    }
    lassign [dict get $slack_a $endpoint] a - path_a
    if {$path_a ne $path_b} {
        incr other_path
        continue
    }
    incr same
    set delta [expr {$b - $a}]
    set sum [expr {$sum + $delta}]
    if {abs($delta) > abs($largest)} {
        set largest $delta
        set largest_at $endpoint
    }
    if {abs($delta) > 1.0} {
        incr moved
    }
    if {$worst_a eq "" || $a < $worst_a} {
        set worst_a $a
    }
    if {$worst_b eq "" || $b < $worst_b} {
        set worst_b $b
    }
}
if {!$same} {
    puts "FAIL compare $label: no endpoint keeps rev A's layout"
    exit 1
}
puts [format "compare %s: %d endpoints in both, %d on rev A's layout with the same worst path (%d more whose worst path in rev A is another): largest change %+.2f ps at %s, mean %+.3f ps, %d moved by more than 1 ps; worst %.2f ps on rev A, %.2f ps on rev B" \
    $label $shared $same $other_path $largest $largest_at [expr {$sum / $same}] $moved $worst_a $worst_b]
