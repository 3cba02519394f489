set sdc_mode shift
source constraints/pcg_lane.sdc
