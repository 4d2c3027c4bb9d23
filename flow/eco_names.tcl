# ECO on the routed database: lockup latch output nets renamed
#
# The first routed database has each lockup latch's output net named like
# the latch, which OpenROAD writes but Yosys refuses in a netlist. The stitch
# now names them apart, so on a new run this finds nothing. Only names change,
# so no wire or cell moves.

read_db $::env(IOSM_ECO_ODB)

set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^scan_lockup_[0-9]+$} $name]} {
    $net rename "${name}_q"
    puts "renamed $name"
  }
}

write_db $::env(IOSM_ECO_ODB)
