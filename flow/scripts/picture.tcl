# Placement picture

read_db $::env(BUILD_LEVEL_DIR)/3_place.odb
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_LEVEL_DIR)/reports/3_place.png
