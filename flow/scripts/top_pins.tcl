# gbn_rx pin regions, taken from the placed slices and macros

# Lanes enter along the north edge over the lane band, the clock and reset at its
# centre. Records leave south under the output queue, from the west end to the middle
# of the bank pair. The register port is on the west side, beside its logic under
# slice 0, and the scan ports are east.
proc place_top_pins {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row_bottom [$core yMax]
  set stack_west [$core xMax]
  set stack_east [$core xMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "gbn_slice"} {
      set row_bottom [expr {min($row_bottom, [$box yMin])}]
    } else {
      set stack_west [expr {min($stack_west, [$box xMin])}]
      set stack_east [expr {max($stack_east, [$box xMax])}]
    }
  }

  set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set_io_pin_constraint -pin_names [port_names $block {^core_clk$ ^core_rst_n$}] \
    -region top:[expr {$centre - 5}]-[expr {$centre + 5}]
  set_io_pin_constraint -pin_names [port_names $block {^lane[01]_}] -region top:*
  set_io_pin_constraint -pin_names [port_names $block {^resp_}] \
    -region bottom:[um [$core xMin]]-[um [expr {$stack_west + ($stack_east - $stack_west) / 2}]]
  set_io_pin_constraint -pin_names [port_names $block {^reg_}] \
    -region left:[um [$core yMin]]-[um $row_bottom]
  set_io_pin_constraint -pin_names [port_names $block {^scan_}] -region right:*
  place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
