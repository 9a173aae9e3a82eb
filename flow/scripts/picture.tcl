# Layout picture

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(BUILD_LEVEL_DIR)/reports/3_place.png"}]
read_db $::env(BUILD_LEVEL_DIR)/$database
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
