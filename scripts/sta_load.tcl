# One corner and one mode of a level's final netlist and parasitics, sourced by the sta checks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

set corner [setting STA_CORNER]
set work [setting STA_WORK]
file mkdir $work

# Kit cells of the corner
# OpenSTA reads the clock gate's falling arc condition as disabling its default arc, so a
# gate held open by scan_en passes no rising edge. We read a copy of the sequential
# library without that condition, so gated registers stay timed in shift mode.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty [need_file $library_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$stem]
  }
  set sequential [need_file $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set stream [open $sequential r]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "the clock gate arc condition was not found in $sequential"
  }
  set copy $work/[file tail $sequential]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# Macros, typical view only
foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram7_2048x39 fakeram_256x128} {
  read_liberty [need_file $library_dir/$macro.lib]
}

# Netlists and parasitics
set top [setting STA_TOP]
foreach netlist [setting STA_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design $top

# A synthesised netlist is read with STA_SPEF=none, for checks of structure only
set spef [setting STA_SPEF]
if {$spef ne "none"} {
  read_spef [need_file $spef]
}
if {[info exists ::env(STA_BLOCK_SPEF)] && $::env(STA_BLOCK_SPEF) ne ""} {
  set block_instances [setting STA_BLOCK_INSTANCES]
  foreach instance $block_instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $top"
    }
    read_spef -path $instance [need_file $::env(STA_BLOCK_SPEF)]
  }
}

# SDC commands that the checks judge
# Each call is recorded with its file, line and arguments as sta evaluates them, so a
# trailing comment, a continued line or a variable can't hide one from a check. The
# wrapper's body stays a plain list, because OpenSTA reads its caller's command text as
# a list to name the SDC line in a message.
proc record_sdc_call {command arguments} {
  lappend ::sdc_calls($command) [list "$::sdc_file line $::sta::include_line" $arguments]
  uplevel 2 [linsert $arguments 0 ::sta_$command]
}
foreach command {set_case_analysis set_max_transition set_multicycle_path} {
  set sdc_calls($command) {}
  rename $command ::sta_$command
  proc ::$command {args} "record_sdc_call $command \$args"
}

# Constraints with the built tree
set ::clock_tree_built 1
set sdc_files [setting STA_SDC]
foreach sdc_file $sdc_files {
  read_sdc [need_file $sdc_file]
}

# Names of the objects that a recorded call holds
proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_} $object]} {
      lappend names $object
    } elseif {[sta::object_type $object] eq "Clock"} {
      lappend names [get_name $object]
    } else {
      lappend names [get_full_name $object]
    }
  }
  return $names
}
