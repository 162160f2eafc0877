read_db $::env(GOOD_DB)

# The lane with the shape of ray_valid removed, as a pin left unplaced would read
set bterm [[ord::get_db_block] findBTerm ray_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}

write_db $::env(BAD_DB)
