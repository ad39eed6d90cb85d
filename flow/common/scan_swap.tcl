# Scan flop swap

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# its scan enable on scan_en. Until the chains are stitched, the scan input
# takes the flop's own output, which leaves every input driven and adds no
# net.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable [$scan_enable_term getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $master_name"
  }

  # Record the connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Replace the instance under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 903 "$name has no output net"
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# Count what is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::warn FLW 904 "[$inst getName] ([$master getName]) is not a scan flop"
    incr kept
  }
}
utl::info FLW 905 "Scan swap: $swapped flops replaced, $kept other sequential cells"
