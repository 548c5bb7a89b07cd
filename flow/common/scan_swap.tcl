# replace every flop that has a scan twin (DFFHQNx* -> SDFHx*, DFFLQNx* -> SDFLx*) and tie
# its scan enable to scan_en; asynchronously reset flops have none and stay off the chains
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "no scan_en net"
}

set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set scan [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan eq "NULL"} {
    utl::error FLW 2 "no scan flop for [$master getName]"
  }

  # the scan flop has more pins, so the cell is made anew under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced"
