# -----------------------------------------------------------------------------
# write_def.tcl : write a database as DEF for pictures
# -----------------------------------------------------------------------------
# Usage: DB=IN.odb DEF=OUT.def openroad -exit scripts/write_def.tcl

read_db $::env(DB)
write_def $::env(DEF)
