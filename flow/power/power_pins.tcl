# Every pin goes where the lane of release 1.1 has it, from that lane's own pin placement, and
# stays there through the pin placer.
source $::env(LANE_PIN_PLACEMENT)
foreach pin [[ord::get_db_block] getBTerms] {
  foreach shape [$pin getBPins] {
    $shape setPlacementStatus FIRM
  }
}
