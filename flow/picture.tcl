source [file join [file dirname [info script]] platform.tcl]
set out $::env(FLOW_OUT)
read_db $out/3_detail_place.odb
write_def $out/3_detail_place.def
