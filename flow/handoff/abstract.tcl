source flow/scripts/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# ABSTRACT
# The level's LEF abstract, from its final database.
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef
