# A routed database for the repair-route test: the technology of the platform, one block and the
# nets named in REPAIR_TEST_NETS (a file, one name a line), none of them with a wire
read_lef $::env(REPAIR_TEST_TECH_LEF)
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip repair_test]
set channel [open $::env(REPAIR_TEST_NETS)]
set count 0
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    odb::dbNet_create $block $name
    incr count
  }
}
close $channel
write_db $::env(REPAIR_TEST_DB)
puts "make_db: $count nets"
