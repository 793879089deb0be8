set kit $::env(PDK_ROOT)/ihp-sg13g2
read_lef $::env(TECH_DIR)/sg13g2_tech.lef
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef] { read_lef $lef }
foreach lef $::env(BLOCK_LEF) { read_lef $lef }
read_def $::env(DEF)

# the grid hides the cells, so supply nets are left out
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
