# Traunsee-COR DEF of a saved stage

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
puts "stage DEF: $::env(STAGE).def in $::env(RESULTS_DIR)"
