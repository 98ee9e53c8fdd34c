# The wires of an untouched net taken out, which the stage must refuse.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
