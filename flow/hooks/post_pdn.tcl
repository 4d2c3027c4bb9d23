# VDDA bump landing
# The sensor's M9 VDDA straps become the block pin of VDDA, which is where
# its own bump lands. pdngen makes pins only for the core grid.
set block [ord::get_db_block]
set vdda [$block findNet VDDA]
set pin [odb::dbBTerm_create $vdda VDDA]
$pin setSigType POWER
$pin setIoType INOUT
foreach swire [$vdda getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
      continue
    }
    set landing [odb::dbBPin_create $pin]
    odb::dbBox_create $landing [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $landing setPlacementStatus FIRM
  }
}
