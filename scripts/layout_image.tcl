# Picture of a placed layout, without signal wires

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

save_image -width 2000 \
  -display_option {Layers/* false} \
  -display_option {Layers/TopMetal1 true} \
  -display_option {Nets/* false} \
  $::env(IMAGE_PNG)
