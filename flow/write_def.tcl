# ==============================================================================
# write_def.tcl : a stage's database as DEF
# ==============================================================================

# DEF_STAGE names the database, by default the placed one.
set stage [expr {[info exists ::env(DEF_STAGE)] ? $::env(DEF_STAGE) : "3_place"}]

read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(DEF_FILE)
