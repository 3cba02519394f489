yosys -import

set level $::env(LEVEL)
set out build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# KIT CELLS AND MACROS
read_liberty -lib $cell_lib
set area_args [list -liberty $cell_lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    set macro_lib $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
    read_liberty -lib $macro_lib
    lappend area_args -liberty $macro_lib
}

# SOURCES
set sources [list rtl/pcg_pkg.sv {*}[lsort [glob -nocomplain rtl/common/*.sv]] {*}[lsort [glob rtl/lane/*.sv]]]
set hardened {}
if {$level eq "nufenen_pcg"} {
    lappend sources {*}[lsort [glob rtl/top/*.sv]]
    set hardened [list --blackboxed-module pcg_lane]
}
read_slang --top $level --ignore-assertions {*}$hardened {*}$sources

# The lanes are hardened on their own, so the top keeps only their ports.
# Their local parameters come along as instance parameters, which a macro must not carry.
foreach line [split [tee -q -s result.string dump t:pcg_lane] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
        setparam -unset $name t:pcg_lane
    }
}
hierarchy -check -top $level

# GENERIC SYNTHESIS
# The lane reset copies are equal flops that would merge into one driving all
# four lanes across the die, so they are kept apart.
yosys proc -norom
setattr -set keep 1 {c:*g_lane_reset*}

# State machines keep the encoding of the RTL, so that registers keep their
# names. The generic pass runs without ABC, whose fast mapping folds the
# Kogge-Stone carry trees back into ripple chains before the timed mapping
# below can see them.
synth -top $level -flatten -nofsm -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTERS
# Flops take the names of the nets they drive. Their scan twins come in after
# the floorplan.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib -dont_use sg13g2_sdf*
opt
setundef -zero

# GATES
# ABC's default script leaves slow logic in this kit. The top's script
# balances the logic, maps it for delay against the period and sizes the
# gates. ABC's own timing puts the critical path far past the period (20 ns
# for the lane), so -D has no effect, and its rewriting step dc2 folds the
# carry trees of the other cones back into chains: the lane's first key
# injection, a slot select and a 32-bit add, came out 36 gates deep, and its
# routed path missed setup at the slow corner on the kit's cell library
# (-0.144 ns in run R17). The lane is mapped on structural choices by the
# delay mapper (&dch, &nf) instead, which keeps that cone 19 gates deep, with
# 2,877 fewer gates (trial T25).
set no_gates {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
set gate_args {}
foreach cell $no_gates {
    lappend gate_args -dont_use $cell
}
set period_ps 7500
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set gate_script [dict get {
    pcg_lane "+strash;&get -n;&st;&dch;&nf {D};&put;topo;stime -c;buffer -c;upsize -c;dnsize -c"
    nufenen_pcg "+strash;dc2;balance;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
} $level]
abc -liberty $cell_lib {*}$gate_args -constr $out/abc.constr -D $period_ps -script $gate_script
splitnets
opt_clean -purge

# BUFFERS AND TIES
# ABC sizes with buffers that placement repair would redo on real wires, so they are taken out here.
set unbuffer [open $out/unbuffer.v w]
foreach size {1 2 4 8 16} {
    puts $unbuffer "module sg13g2_buf_$size (input A, output X);"
    puts $unbuffer "  assign X = A;"
    puts $unbuffer "endmodule"
}
close $unbuffer
techmap -map $out/unbuffer.v
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# NETLIST AND REPORTS
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set statistics [tee -q -o $out/1_synth_stat.txt -s result.string stat {*}$area_args]

# Counts and areas by class, with the exact areas of the Liberty files.
set classes {
    flops sg13g2_dfrbp*
    buffers sg13g2_buf_*
    ties sg13g2_tie*
    macros RM_*
    macros pcg_lane
    logic sg13g2_*
}
set counts {flops 0 logic 0 buffers 0 ties 0 macros 0}
set areas {flops 0.0 logic 0.0 buffers 0.0 ties 0.0 macros 0.0}
foreach line [split $statistics "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type]} {
        continue
    }
    foreach {class pattern} $classes {
        if {[string match $pattern $type]} {
            set area 0.0
            if {[rtlil::has_attr -mod $type area]} {
                set area [rtlil::get_attr -mod -string $type area]
            }
            dict incr counts $class $count
            dict set areas $class [expr {[dict get $areas $class] + $count * $area}]
            break
        }
    }
}

set summary [open $out/1_synth_stat.txt a]
puts $summary ""
puts $summary "Cells of $level by class"
puts $summary [format "  %-24s %8s %12s" class cells "area um2"]
foreach class {flops logic buffers ties macros} {
    puts $summary [format "  %-24s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
set cells [expr {[dict get $counts flops] + [dict get $counts logic]}]
set area [expr {[dict get $areas flops] + [dict get $areas logic]}]
puts $summary [format "  %-24s %8d %12.1f" "without buffers and ties" $cells $area]
puts $summary [format "  %-24s %8d %12.1f" "standard cells" \
    [expr {$cells + [dict get $counts buffers] + [dict get $counts ties]}] \
    [expr {$area + [dict get $areas buffers] + [dict get $areas ties]}]]
close $summary
