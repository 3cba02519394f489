set sdc_mode func
source constraints/nufenen_pcg.sdc
