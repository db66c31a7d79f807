# Scan flop swap

# Replace every plain flop by its scan twin
# ASAP7's SDFH and SDFL keep D, CLK and QN of DFFHQN and DFFLQN, so the swap
# moves those three nets over and ties SE to scan_en. SI stays open until the
# chains are stitched after global placement. Instance names are kept, so the
# registers still pair with the RTL.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en in [$block getName]"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN} $master {SDF\1} scan_name]} continue
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: $master has no scan twin $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report the flops left out
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]]} {
    incr plain
    puts "scan swap: left out [$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped, $plain sequential cells left out"
