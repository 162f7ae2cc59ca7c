# SCAN CHAINS
# Chains are ordered along a serpentine over strips of the placed design, so
# neighbours in a chain are neighbours on the die. Chains 0 to 14 share the
# clk flip-flops evenly and chain 15 takes every pclk flip-flop.
set block [ord::get_db_block]
set db [ord::get_db]
set strip [ord::microns_to_dbu $scan_strip]
set core_chains [expr {$scan_chains - 1}]

set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend members [list $clock $row $along $inst [first_stage $inst $clock]]
}

set core_members [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -index 0 $members clk]]]
set chains {}
set count [llength $core_members]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set start [expr {$chain * $count / $core_chains}]
  set end [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_members $start $end]
}
lappend chains [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -index 0 $members pclk]]]
if {[llength $core_members] + [llength [lindex $chains end]] != [llength $members]} {
  utl::error FLW 130 "scan flip-flops on a clock other than clk or pclk"
}

# The chain must not end on a synchronizer's first stage, so such a tail
# trades places with the nearest ordinary flip-flop before it.
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0 && [lindex $chain $index 4]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 131 "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain $index]
    lset chain $index $tail
  }
  lappend ordered $chain
}

# STITCH
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
puts $report "chain clock length first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $input connect $port_net
  }
  set head [lindex $ordered $chain 0 3]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[$head getLocation]
  $buffer setPlacementStatus PLACED
  foreach member [lindex $ordered $chain] {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. Its tie is replaced by an AND with test_mode,
  # so the output stays low in function, and a port buffer like every other
  # output.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} break
    set source [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $source
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  set tail [lindex $ordered $chain end 3]
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[$tail getLocation]
    $inst setPlacementStatus PLACED
  }

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report "$chain $clock [llength [lindex $ordered $chain]] [[lindex $ordered $chain 0 3] getName] [$tail getName]"
}
close $report
global_connect
write_db $build/3_2_scan_stitch.odb
