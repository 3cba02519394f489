# Run with sta, once for each mode and corner: MODE=func CORNER=slow.
source scripts/flat_design.tcl

set report build/flat_timing/${mode}_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# A side without any timed path is a failure, not a pass.
set failed 0
foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    set name [dict get {max setup min hold} $side]
    if {$slack > 1e20} {
        puts "FAIL  $mode $corner $name: no timed path"
        set failed 1
        continue
    }
    set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set state [expr {$slack < 0 ? "FAIL" : "ok  "}]
    puts [format "%s  %s %s %s: worst slack %.3f ns, %d endpoints below zero" $state $mode $corner $name \
        [expr {$slack * 1e9}] $violators]
    if {$slack < 0} {
        set failed 1
    }
}
exit $failed
