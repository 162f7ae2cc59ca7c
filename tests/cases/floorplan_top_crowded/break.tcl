read_db $::env(IN_DB)
set block [ord::get_db_block]

# Nine rows in ten removed, so the top's own rows can no longer hold its cells
set index 0
foreach row [$block getRows] {
  if {$index % 10} {
    odb::dbRow_destroy $row
  }
  incr index
}

write_db $::env(OUT_DB)
