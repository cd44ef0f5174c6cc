source [file join [file dirname [info script]] open_db.tcl]

# PNG of a database: cells, macros, pins and regions without the supply
# grid. Needs QT_QPA_PLATFORM=offscreen when no display is open.
if {![info exists ::env(IMAGE)] || $::env(IMAGE) eq ""} {
  error "layout_image: set IMAGE to the PNG to write"
}
open_db_from_env layout_image
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)] || [file size $::env(IMAGE)] == 0} {
  error "layout_image: no image written"
}
