# Name-only ECO on the routed database: nets that share a name with a cell
#
# Yosys refuses a netlist in which a net and a cell share a name, which
# OpenROAD writes without a warning. Such nets get a suffix. The first case
# was each lockup latch's output net, the second a net of the routed ECO's
# far-load buffers. Only names change, so no wire or cell moves.

read_db $::env(IOSM_ECO_ODB)

set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    puts "renamed $name"
  }
}

write_db $::env(IOSM_ECO_ODB)
