run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
dbf_partition_synthesis,dbf_partition,synthesis (array multipliers),-241,-41761,-15,,,4712,37467,dbf_partition_synthesis.rst
dbf_partition_synthesis,dbf_partition,synthesis (Booth),-137,-13526,-15,,,4359,36184,dbf_partition_synthesis.rst
