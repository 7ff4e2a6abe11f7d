# DEF of one database, for comparing two runs of a stage: ODB=path DEF=path openroad -exit scripts/db_def.tcl
read_db $::env(ODB)
write_def $::env(DEF)
