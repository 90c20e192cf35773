# nets named like their driver
# Some flow steps give a new cell and its net one name, which
# write_verilog turns into a wire and an instance of the same name. Such
# nets are renamed before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed"
