set sdc_mode shift
source constraints/nufenen_pcg.sdc
