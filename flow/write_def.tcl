source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/5_place.odb
write_def build/$level/5_place.def
