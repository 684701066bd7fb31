# ==============================================================================
# scan_swap.tcl
# Plain flops to scan flops, and gates held open by scan_en
# ==============================================================================

# ASAP7's SDFH has only QN, as DFFHQN does, so the swap keeps every data net.
# odb refuses swapMaster between masters with unlike pin counts, so each flop
# is rebuilt under its own name with its nets.
set block    [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq $master} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_net
  incr swapped
}

# Inferred gates come with their test pin tied low.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  if {[tied_net [$test_pin getNet]]} {
    $test_pin disconnect
    $test_pin connect $scan_net
    incr opened
  }
}
puts "scan: $swapped flops swapped, $opened clock gates opened by scan_en"

stitch_scan_chains $scan_chain_count 0
