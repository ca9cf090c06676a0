read_db $::env(TOP_BUILD)/5_place.odb
write_def $::env(TOP_BUILD)/5_place.def
