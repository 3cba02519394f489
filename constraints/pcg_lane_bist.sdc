set sdc_mode bist
source constraints/pcg_lane.sdc
