# ----------------------------------------------------------------------------
# list_cells.tcl  Instances of a database with their masters
# ----------------------------------------------------------------------------
# Usage: ODB=... LIST=... openroad -no_init -no_splash -exit scripts/list_cells.tcl

foreach name {ODB LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL slvt: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL slvt: $::env(ODB) does not exist"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL slvt: $::env(ODB) holds no block"
  exit 1
}

set out [open $::env(LIST) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [join [list cell [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus]] \t]
}
puts $out end
close $out
