# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set sram_names {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc kit_liberty {corner} {
    global kit sram_names
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib]
    set sram_corner [string map {m40C m55C} $corner]
    foreach name $sram_names {
        lappend files $kit/sg13g2_sram/lib/${name}_${sram_corner}.lib
    }
    return $files
}

# Both corners are loaded wherever timing is reported, so placement and
# repair see the slow setup and the fast hold of the specification.
proc read_kit {{extra_lefs {}} {extra_libs {}}} {
    global kit tech_lef stdcell_lef sram_names
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach name $sram_names {
        read_lef $kit/sg13g2_sram/lef/${name}.lef
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach file [kit_liberty slow_1p08V_125C] {
        read_liberty -corner slow $file
    }
    foreach file [kit_liberty fast_1p32V_m40C] {
        read_liberty -corner fast $file
    }
    foreach {corner file} $extra_libs {
        read_liberty -corner $corner $file
    }
}

proc set_kit_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
