# Read the database named by ODB, or stop with an error
proc open_db_from_env {tool} {
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    error "$tool: set ODB to a database"
  }
  if {![file readable $::env(ODB)]} {
    error "$tool: cannot read $::env(ODB)"
  }
  if {[catch {read_db $::env(ODB)} message]} {
    error "$tool: $::env(ODB) is no database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$tool: $::env(ODB) holds no design"
  }
  return $block
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
