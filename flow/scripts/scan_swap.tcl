# Scan flop swap: every DFFHQN becomes its SDFH twin under the same name

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The platform's scan_replace fails on these libraries, and dbInst swapMaster refuses
# masters with different pin counts, so each flop is rebuilt with its nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops: $swapped swapped"
dict for {name count} $kept {
  puts "kept off the chains: $count $name"
}
report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/2_scan.odb
