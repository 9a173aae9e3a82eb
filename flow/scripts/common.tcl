# Shared helpers of the flow stages

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Library loading
proc vt_of_library {name} {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} $name -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return ""
}

# With a scene name the views go to that STA corner, for sessions with several corners.
proc read_libraries {corner {scene ""}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set flavours {}
  foreach lib [[ord::get_db] getLibs] {
    set vt [vt_of_library [$lib getName]]
    if {$vt ne "" && $vt ni $flavours} {
      lappend flavours $vt
    }
  }
  if {[llength $flavours] == 0} {
    error "no standard-cell library in the database"
  }
  set corner_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $flavours {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/$file
    }
  }

  # The SRAM views are typical only and serve every corner.
  # EXTRA_LIBS_<corner> (the top's slice views) wins over EXTRA_LIBS for that corner.
  set extra [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
  if {[info exists ::env(EXTRA_LIBS_$corner)]} {
    set extra $::env(EXTRA_LIBS_$corner)
  }
  set done {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] || $name in $done} {
      continue
    }
    lappend done $name
    if {[file exists $lib_dir/$name.lib]} {
      read_liberty {*}$corner_option $lib_dir/$name.lib
    } elseif {[lsearch -glob $extra "*${name}*"] < 0} {
      error "no Liberty view for macro $name"
    }
  }
  foreach file $extra {
    read_liberty {*}$corner_option $file
  }
  return $flavours
}

# Slow and fast corners for repair after the clock tree. The macros have typical views
# only, which serve both, and the SDC derates them by 10%.
proc read_repair_corners {} {
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

proc set_flow_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Design queries
proc find_macros {block spec} {
  set found {}
  foreach {master_name pattern} $spec {
    set match {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match "*${pattern}*" [$inst getName]]} {
        lappend match $inst
      }
    }
    if {[llength $match] != 1} {
      error "expected one $master_name matching $pattern, found [llength $match]"
    }
    lappend found [lindex $match 0]
  }
  return $found
}

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc standard_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap_area {block} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set area [expr {$area + [um [expr {[$twin_master getWidth] - [$master getWidth]}]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Utilization as the specification defines it: standard cells, taps included and
# fill and decap excluded, over the core less the macros.
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [expr {100.0 * [standard_cell_area $block] / ($core_area - [macro_area $block])}]
}

proc report_floorplan_utilization {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  puts [format "standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [standard_cell_area $block] [macro_area $block] [utilization $block]]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Cell classes and threshold flavours for the placement summary
proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern class} {
    {^TAPCELL} tap {^(FILLER|DECAP)} fill {^(SDF|DFF|DHL|DLL)} flop {^ICG} clock_gate
    {^(BUF|HB)} buffer {^INV} inverter {^TIE} tie
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return logic
}

proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return ""
}

proc write_placement_summary {block file} {
  set classes {}
  set flavours {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr classes $class
    if {$class in {macro tap fill}} {
      continue
    }
    incr cells
    dict incr flavours [cell_flavour $master]
  }
  set out [open $file w]
  puts $out [format "worst setup slack\t%.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "total negative slack\t%.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $out [format "worst hold slack\t%.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $out [format "utilization\t%.1f %%" [utilization $block]]
  puts $out [format "standard-cell area\t%.1f um2" [standard_cell_area $block]]
  set core [$block getCoreArea]
  puts $out [format "core\t%.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
  puts $out "cells, taps and macros excluded\t$cells"
  foreach class [lsort [dict keys $classes]] {
    puts $out "class $class\t[dict get $classes $class]"
  }
  foreach flavour {LVT RVT SLVT} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $out [format "flavour %s\t%d\t%.1f %%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $out
  puts [read [open $file r]]
}
