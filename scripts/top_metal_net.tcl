# A bad input for the placed-design check: the first routed signal net of DB,
# by name, rewired as one TopMetal1 segment of 20 um from its first point,
# written to BAD_DB. Run with openroad -exit; the check must then fail its
# routing-layer test.
read_db $::env(DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]]
set chosen NULL
foreach net $nets {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getSWires]] == 0} {
    set chosen $net
    break
  }
}
if {$chosen eq "NULL"} {
  error "top_metal_net: no routed signal net in $::env(DB)"
}

# first point of the net's present wiring
set decoder [odb::dbWireDecoder]
$decoder begin [$chosen getWire]
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
    lassign [$decoder getPoint] x y
    break
  }
}

set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "top_metal_net: [$chosen getName] rewired on TopMetal1 from $x $y"
write_db $::env(BAD_DB)
