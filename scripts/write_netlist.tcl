# Verilog netlist of a database, for the own simulation checks
read_db $::env(NETLIST_ODB)

# The tree builder names some buffers like the nets they drive. The database allows it, but in
# Verilog instances and nets share one name space, so we rename them in this copy only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "netlist: $renamed instances renamed"

write_verilog $::env(NETLIST_V)
