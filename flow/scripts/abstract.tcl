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
# write_timing_model gives each input's setup and hold as a single value, taken at one
# slew at the pin, while the top's wires set the slew that the block really sees. The
# model is therefore written once for each slew of VIEW_INPUT_SLEWS (ps), and the values
# of each constraint are joined into a table over the input's transition. Each input
# also carries VIEW_MAX_TRANSITION, so that the top repairs its wires to stay inside the
# table and its sign-off checks it. With one slew the single values are kept.
set input_slews $::env(VIEW_INPUT_SLEWS)
if {[llength $input_slews] < 1 || [lsort -real $input_slews] ne $input_slews} {
  error "VIEW_INPUT_SLEWS must list rising slews in ps: $input_slews"
}
set input_slew $::env(VIEW_MAX_TRANSITION)
if {[llength $input_slews] > 1 && $input_slew != [lindex $input_slews end]} {
  error "VIEW_MAX_TRANSITION ($input_slew ps) is not the end of the constraint tables"
}
set view_file $views/${name}_$suffix.lib
set constraint {(rise|fall)_constraint\(scalar\) \x7b\n( *)values\("([-0-9.e]+)"\);\n *\x7d}
set columns {}
set skeleton ""
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name ${name}_$suffix $view_file
  set stream [open $view_file r]
  set text [read $stream]
  close $stream
  set values [regexp -all -inline $constraint $text]
  set shape [regsub -all $constraint $text "\\1_constraint"]
  if {$skeleton eq ""} {
    set skeleton $shape
    set base $text
  } elseif {$shape ne $skeleton} {
    error "the model at $slew ps input slew differs from the first in more than its constraint values"
  }
  set column {}
  foreach {all edge indent value} $values {
    lappend column $value
  }
  lappend columns $column
}
set count [llength [lindex $columns 0]]
if {$count == 0} {
  error "no input constraint in $view_file"
}

# Constraint tables
if {[llength $input_slews] == 1} {
  set text $base
} else {
  set index [join $input_slews ", "]
  set template "  lu_table_template(input_transition) \x7b\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \x7d\n"
  set text ""
  set position 0
  set entry 0
  foreach {range edge_range indent_range value_range} [regexp -all -inline -indices $constraint $base] {
    lassign $range first last
    regexp $constraint [string range $base $first $last] all edge indent
    set row {}
    foreach column $columns {
      lappend row [lindex $column $entry]
    }
    append text [string range $base $position [expr {$first - 1}]]
    append text "${edge}_constraint(input_transition) \x7b\n${indent}index_1(\"$index\");\n${indent}values(\"[join $row ", "]\");\n[string range $indent 2 end]\x7d"
    set position [expr {$last + 1}]
    incr entry
  }
  append text [string range $base $position end]
  if {$entry != $count} {
    error "$entry of $count constraints were turned into tables in $view_file"
  }
  set anchor "  lu_table_template(template_1)"
  set at [string first $anchor $text]
  if {$at < 0} {
    error "no table template to place the input one beside in $view_file"
  }
  set text "[string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]"
}

# Each input port's pin group gets the limit; supply pins are left as they are.
set limited 0
set inputs [get_ports -quiet [all_inputs]]
foreach port $inputs {
  set pin_name [get_full_name $port]
  set pattern "(\n( *)pin\\(\"[string map {[ \\[ ] \\]} $pin_name]\"\\) \\x7b\n *direction : input;)"
  incr limited [regsub $pattern $text "\\1\n\\2  max_transition : $input_slew;" text]
}
if {$limited != [llength $inputs]} {
  error "$limited input pins took a max_transition in $view_file, but the block has [llength $inputs] inputs"
}
set stream [open $view_file w]
puts -nonewline $stream $text
close $stream
read_liberty $view_file
puts "view $view_file: $count input constraints over $input_slews ps, max_transition $input_slew ps on $limited inputs"
if {$routed} {
  write_spef $views/${name}_$suffix.spef
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  if {$routed} {
    write_verilog $views/$name.v
  }
}
