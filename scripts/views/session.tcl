# Views session

# Stop unless every named variable is set
proc views_require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
}

# Read one corner's Liberty, the routed block and its parasitics
proc views_read_block {} {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
}
