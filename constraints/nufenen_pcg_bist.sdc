set sdc_mode bist
source constraints/nufenen_pcg.sdc
