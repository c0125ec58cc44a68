# Traunsee-COR layout picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
puts "picture: $::env(PICTURE_DEF)"

save_image -width 2400 $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
