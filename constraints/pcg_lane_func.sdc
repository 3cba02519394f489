set sdc_mode func
source constraints/pcg_lane.sdc
