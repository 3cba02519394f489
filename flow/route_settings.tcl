# Global route settings, used by the retime and route stages.
#
# Metal1 holds the pins and rails and Metal2 their access, so both keep most
# of their tracks free of global routes. Detailed routing then takes under
# half the time of a flat adjustment. The lane's logic is tall and narrow,
# and its vertical tracks need more than half of Metal2, above all under its
# 125 north pins, which share 105 um of its edge. At the top the 142 drain
# pins leave one corner westward, so Metal3 keeps more of its tracks there.
proc apply_route_adjustments {level} {
    set adjustments [dict get {
        pcg_lane {Metal1 0.8 Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15}
        nufenen_pcg {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
    } $level]
    dict for {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
