# Layout picture from a DEF

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(JADE_LEFS) { read_lef $lef }
read_def $::env(JADE_DEF)

# JADE_IMAGE_RESOLUTION is in um a pixel; 0.26 gives about 800 pixels across.
set resolution [expr {[info exists ::env(JADE_IMAGE_RESOLUTION)] ? $::env(JADE_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(JADE_IMAGE)
