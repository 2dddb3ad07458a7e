# Scan replacement

# Swap every DFFHQN flop for the SDFH flop of the same strength, and tie its SE pin to scan_en
# The synchronizer's first stage is a DFFASRHQN cell and stays. SI is left open for stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: the port scan_en drives no net" }
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_L)$} [$master getName] -> strength suffix]} continue
  set scan_master [$db findMaster SDFHx$strength$suffix]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops replaced by SDFH scan flops"
