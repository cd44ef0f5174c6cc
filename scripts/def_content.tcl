# Writes the DEF of one database, for scripts/check_start.py: the design's
# content (rows, tracks, components, pins, nets and their wires, vias,
# blockages) without the router's pin-access data that the database also
# holds. ODB names the database, DEF the file to write.
foreach name {ODB DEF} {
    if {![info exists ::env($name)]} { error "def_content: $name is not set" }
}
read_db $::env(ODB)
write_def $::env(DEF)
puts "def_content: $::env(ODB) -> $::env(DEF)"
