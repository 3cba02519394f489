# Run with sta, once for each level, mode and corner: LEVEL=pcg_lane MODE=func CORNER=slow.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build/handoff"}]
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/$level/${level}_$mode.sdc"}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set condition [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set work build/handoff_check
file mkdir $work
set failed 0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
    return $file
}

proc result {ok item text} {
    global failed level mode corner
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  %s %s %s %-6s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $mode $corner $item $text]
}

# PARASITICS
# Sign-off scales the capacitance through the file's unit line, so the
# hand-off file gets the same line and nothing else changes.
set file [open [need $views/$level/$level.spef]]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    puts "FAIL  $views/$level/$level.spef has no capacitance unit of 1 PF to scale"
    exit 1
}
set spef $work/${level}_$corner.spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text

# SESSION
# Everything the views print while they are read goes to a log of its own.
set log $work/${level}_${mode}_$corner.log
log_begin $log
# The Liberty files are those that sign-off read, since its figures are the
# reference: the flow platform's cell Liberty, which is an older revision
# than the kit's, the kit's memories, and at the top the flow's own lane
# views, which carry no derates of their own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$condition.lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [need $kit/sg13g2_sram/lib/${name}_[string map {m40C m55C} $condition].lib]
}
if {$level eq "nufenen_pcg"} {
    read_liberty [need build/pcg_lane/pcg_lane_$corner.lib]
}
read_verilog [need $views/$level/$level.v]
link_design $level
read_spef $spef
read_sdc [need $sdc]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
log_end
report_checks -path_delay max -digits 3 > $work/${level}_${mode}_${corner}_paths.rpt
report_checks -path_delay min -digits 3 >> $work/${level}_${mode}_${corner}_paths.rpt
file delete $spef

set file [open $log]
set complaints {}
foreach line [split [read $file] \n] {
    if {[regexp {Warning|Error} $line]} {
        lappend complaints [string trim $line]
    }
}
close $file
result [expr {[llength $complaints] == 0}] log "[llength $complaints] warnings or errors in $log[expr {[llength $complaints] ? ", first: [lindex $complaints 0]" : ""}]"

# REFERENCE SHIFT
# The hand-off constraints give each clock's budgets against one register,
# the one nearest the mean arrival over all three corners, while sign-off
# takes the register nearest the mean at each corner on its own. An I/O
# path's slack can therefore move by the distance between the two registers'
# arrivals at this corner, and the tolerance is widened by that much.
source /opt/signoff/sdc.tcl
set file [open $sdc]
set sdc_text [read $file]
close $file
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    dict set references $clock $pin
}
set shift 0.0
dict for {clock pin} $references {
    set corner_pin [lindex [at_mean_arrival $clock] 3]
    set distance [expr {abs([get_property [get_pins $pin] arrival_max_rise] - [get_property $corner_pin arrival_max_rise]) * 1000.0}]
    puts [format "      %s %s %s reference %s, %s's own at %s, %.1f ps apart" $level $mode $corner $pin $corner \
        [get_full_name $corner_pin] $distance]
    set shift [expr {max($shift, $distance)}]
}
set tolerance [expr {$tolerance + $shift}]

# AGAINST SIGN-OFF
set report [need build/signoff/$level/report.json]
set file [open $report]
set json [read $file]
close $file
foreach {side slack} [list setup $setup hold $hold] {
    set key ${side}_slack_${mode}_${condition}_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $json -> signoff]} {
        result 0 $side "no figure $key in $report"
        continue
    }
    if {$slack > 1e20} {
        result 0 $side "no timed path"
        continue
    }
    set difference [expr {($slack * 1e9 - $signoff) * 1000.0}]
    result [expr {abs($difference) <= $tolerance}] $side [format "worst %.3f ns, sign-off %.3f ns, %+.1f ps (tolerance %.1f ps)" \
        [expr {$slack * 1e9}] $signoff $difference $tolerance]
}
exit $failed
