source [file dirname [info script]]/../lib/common.tcl
flow_init abstract

# LEF abstract of a saved stage, ABSTRACT_FROM, written to ABSTRACT_LEF
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
read_db $build/$::env(ABSTRACT_FROM).odb
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
