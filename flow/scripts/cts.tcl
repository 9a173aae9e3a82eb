# Clock tree, repair at the slow and fast corners, detailed placement

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

read_db $::env(BUILD_LEVEL_DIR)/3_place.odb
set block [ord::get_db_block]
read_repair_corners
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M4 and M5
# at about 20, so the tree is sized with the upper layer's values.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the
# registers, so their clock pins are taken off the net here and hung on the nearest
# register leaf after the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Tree
# With two corners loaded the builder finds no layout for the inverter that it picks
# as a dummy load (CTS-0118), so the leaves are balanced without dummy loads.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# Macro clock pins on the register leaves
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock tree deeper than 64 levels at [$net getName]"
}

proc leaf_nets {block root} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {^clknet_} [$net getName]]} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        && [tree_root $net] eq $root} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# The clock pins of one macro share the leaf found for its first pin, because its buffer
# below takes them all off that one net.
set macro_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  if {[dict exists $macro_leaves $name]} {
    set best [lindex [dict get $macro_leaves $name] 0 1]
    $iterm connect $best
    dict lappend macro_leaves $name [list $iterm $best]
    puts [format "%s/%s on %s with the macro's first clock pin" $name [[$iterm getMTerm] getName] [$best getName]]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $block $root] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict lappend macro_leaves [[$iterm getInst] getName] [list $iterm $best]
  puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

# A macro clock pin loads 25 fF, so each macro gets a buffer of its own at its pins,
# which keeps the slew of the shared leaf within the limit. The macro is then clocked
# one buffer later than the registers of that leaf.
set macro_buffer [lindex $::env(CLOCK_BUFFERS) end]
set index 0
dict for {name pins} $macro_leaves {
  set loads {}
  foreach pin $pins {
    lassign $pin iterm net
    lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
  }
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $macro_buffer -net [get_nets [[lindex $pins 0 1] getName]] -load_pins $loads \
    -location [list [um $pin_x] [um $pin_y]] -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  incr index
}
foreach net [$block getNets] {
  if {[regexp {^macro_clock_[0-9]+} [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Legalization of the tree
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
estimate_parasitics -placement

# Constraints from the built tree
# The port budgets count from the mean register arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_stage_reports $block 4_cts_before_repair

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# The platform bars the HB delay cells with the other small cells. Hold repair may use
# them, because they give more delay for their area than the smallest buffer.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
write_stage_reports $block 4_cts
write_clock_reports 4_cts

write_db $::env(BUILD_LEVEL_DIR)/4_cts.odb
