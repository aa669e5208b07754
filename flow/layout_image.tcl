# Layout picture from a DEF

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(JADE_LEFS) { read_lef $lef }
read_def $::env(JADE_DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(JADE_IMAGE)
