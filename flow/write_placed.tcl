# Traunsee-COR placed views

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
puts "placed views: placed.def and placed.v in $::env(RESULTS_DIR)"
