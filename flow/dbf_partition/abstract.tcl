# LEF abstract of the partition, for the top's floorplan
#
# openroad abstract.tcl with DATABASE and LEF in the environment. Every layer
# that the partition uses (M1 to M6) is an obstruction outside the pins.

read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
