# Database with one unplaced pin

read_db $::env(OUTLINE_SOURCE_ODB)

# Remove every shape of the pin, keeping the port
set term [[ord::get_db_block] findBTerm $::env(OUTLINE_UNPLACED_PIN)]
if {$term eq "NULL" || $term eq ""} {
  puts "outline_unplaced_pin: no pin $::env(OUTLINE_UNPLACED_PIN)"
  exit 2
}
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
puts "outline_unplaced_pin: [$term getName] has no shape"

write_db $::env(OUTLINE_BAD_ODB)
