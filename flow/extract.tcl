# Parasitic extraction of a routed database

# Extract as sign-off does
# The cut resistances are the platform's, in ohms, which the database does not
# carry. The kit has one rule set, so the same SPEF serves both corners. The
# database is not written after extraction, because it drops the router's
# patches.
proc extract_routed {spef} {
  set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Run on its own from make
if {[info exists ::env(EXTRACT_ODB)]} {
  read_db $::env(EXTRACT_ODB)
  extract_routed $::env(EXTRACT_SPEF)
  puts "extract: wrote $::env(EXTRACT_SPEF)"
}
