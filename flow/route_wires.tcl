# Nets whose drawn wires the detailed router misreads on a second run

# The router reads a path that ends on an extended point after a turn as one diagonal segment and
# stops with DRT-1010 (60 nets in run route-4's ECO, none of them changed). Such nets lose their
# wires before the router runs again, and their global-route guides are kept. The ECO needs this
# only when it keeps the other nets' wires.
proc extended_point_nets {} {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
