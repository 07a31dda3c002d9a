# nets named like instances
# A module's nets and instances share one name space in Verilog, so a net that carries the name of an
# instance (the delay and scan enable buffers that the flow adds drive nets of their own name) is
# renamed. A SPEF written before the renaming names such a net's nodes like the instance's pins, and the
# timing engine then drops their parasitics (STA-1652), clock delay nets among them.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 50 "$renamed nets renamed apart from instances of the same name"
