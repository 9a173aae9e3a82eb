# Block views: LEF and one Liberty view per session

source $::env(FLOW_SCRIPTS)/common.tcl

set database [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$::env(BUILD_LEVEL_DIR)/3_place.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(BUILD_LEVEL_DIR)}]
file mkdir $views
read_db $database
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(CORNER)
set suffix [string tolower $corner]
read_libraries $corner

# Parasitics
# A routed database is extracted and its clock tree timed as built. A placed one has
# estimated wires and an ideal clock.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# write_timing_model counts a port's driving cell into every arc, so the SDC is read
# with set_driving_cell disabled.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell

# Input slew
# write_timing_model gives each input's setup and hold arcs as scalars, taken at one
# slew at the pin, and the top's wires to the pins set the slew that the block sees. The
# slow view, which the top times setup with, takes its arcs at the largest slew that the
# top may bring to an input (VIEW_INPUT_SLEW, in ps), and each input pin of every view
# carries that slew as its max_transition, so that the top repairs its wires to it and
# its sign-off checks it. The fast and typical views take their arcs at an ideal edge,
# which gives the shortest paths into the block, and so the worst hold.
if {![info exists ::env(VIEW_INPUT_SLEW)] || ![string is double -strict $::env(VIEW_INPUT_SLEW)]} {
  error "VIEW_INPUT_SLEW is not set to a slew in ps"
}
set input_slew $::env(VIEW_INPUT_SLEW)
if {$corner eq "SS"} {
  set_input_transition $input_slew [all_inputs -no_clocks]
}

# Views
set view_file $views/${name}_$suffix.lib
write_timing_model -library_name ${name}_$suffix $view_file
set stream [open $view_file r]
set text [read $stream]
close $stream
# Each input port's pin group gets the limit; supply pins are left as they are.
set count 0
set inputs [get_ports -quiet [all_inputs]]
foreach port $inputs {
  set pin_name [get_full_name $port]
  set pattern "(\n( *)pin\\(\"[string map {[ \\[ ] \\]} $pin_name]\"\\) \\x7b\n *direction : input;)"
  incr count [regsub $pattern $text "\\1\n\\2  max_transition : $input_slew;" text]
}
if {$count != [llength $inputs]} {
  error "$count input pins took a max_transition in $view_file, but the block has [llength $inputs] inputs"
}
set stream [open $view_file w]
puts -nonewline $stream $text
close $stream
puts "view $view_file: arcs at [expr {$corner eq "SS" ? $input_slew : 0}] ps input slew, max_transition $input_slew ps on $count inputs"
if {$routed} {
  write_spef $views/${name}_$suffix.spef
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  if {$routed} {
    write_verilog $views/$name.v
    write_sdc -no_timestamp $views/$name.sdc
  }
}
