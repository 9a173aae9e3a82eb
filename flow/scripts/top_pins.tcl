# gbn_rx pin regions, taken from the placed slices and macros

# Lanes enter along the north edge over the slice row, the clock and reset at its
# centre. Records leave south under the macro column, and the register port is on the
# west side beside the merge band. The scan ports are east.
proc place_top_pins {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row_bottom [$core yMax]
  set row_east [$core xMin]
  set column_west [$core xMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "gbn_slice"} {
      set row_bottom [expr {min($row_bottom, [$box yMin])}]
      set row_east [expr {max($row_east, [$box xMax])}]
    } else {
      set column_west [expr {min($column_west, [$box xMin])}]
    }
  }

  # The merge band alone is too short for the register port's pins at two M6 tracks
  # apiece, so their region reaches up beside slice 0 by REGISTER_PIN_REACH.
  set reach [expr {round($::env(REGISTER_PIN_REACH) * [$block getDbUnitsPerMicron])}]
  set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set_io_pin_constraint -pin_names [port_names $block {^core_clk$ ^core_rst_n$}] \
    -region top:[expr {$centre - 5}]-[expr {$centre + 5}]
  set_io_pin_constraint -pin_names [port_names $block {^lane[01]_}] \
    -region top:[um [$core xMin]]-[um $row_east]
  set_io_pin_constraint -pin_names [port_names $block {^resp_}] \
    -region bottom:[um $column_west]-[um [$core xMax]]
  set_io_pin_constraint -pin_names [port_names $block {^reg_}] \
    -region left:[um [$core yMin]]-[um [expr {$row_bottom + $reach}]]
  set_io_pin_constraint -pin_names [port_names $block {^scan_}] -region right:*
  place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
