read_db $::env(ODB)

# PLACEMENT VIEW
# Partitions, cells and pins, with the supply straps hidden
save_image -width 2400 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $::env(IMAGE)

# POWER GRID VIEW
if {[info exists ::env(GRID_IMAGE)]} {
  save_image -width 2400 -display_option {Nets/Power 1} -display_option {Nets/Ground 1} $::env(GRID_IMAGE)
}
