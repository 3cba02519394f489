# Run with sta at the slow corner in mode func: MODE=func CORNER=slow.
source scripts/flat_design.tcl
set limit 5.1

# Every register's clock pin, the lanes' and the banks' included, with the
# latest arrival of its clock edge from the core_clk pin.
set latest 0.0
set earliest 1e9
set worst ""
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
        continue
    }
    incr count
    if {$arrival > $latest} {
        set latest $arrival
        set worst [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
}
if {$count == 0} {
    puts "FAIL  no register has a clock arrival"
    exit 1
}
set state [expr {$latest > $limit ? "FAIL" : "ok  "}]
puts [format "%s  insertion delay %.3f to %.3f ns over %d register clock pins, limit %.1f ns, latest at %s" \
    $state $earliest $latest $count $limit $worst]
exit [expr {$latest > $limit}]
