read_db $::env(IN_DB)
set block [ord::get_db_block]

proc lane {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  error "no lane $index"
}

proc float {iterm name} {
  $iterm disconnect
  $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
}

# Chain 4 cut ahead of L1, chain 7 cut behind L2
float [[lane 1] findITerm {scan_in[1]}] chain_4_cut
float [[$block findInst scan_out_gate_7] findITerm A] chain_7_cut

# Chain 5 gated by scan_en instead of test_mode
set gate [$block findInst scan_out_gate_5]
[$gate findITerm B] disconnect
[$gate findITerm B] connect [[$block findBTerm scan_en] getNet]

# Chain 12 without its input port buffer, and without any repair buffer
# between the port and the chain's first flip-flop
set port_net [[$block findBTerm {scan_in[12]}] getNet]
while {1} {
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} break
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} break
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm [$buffered getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
}

# Chain 13 without its output port buffer
set buffer [$block findInst scan_out_buffer_13]
set gated [[$buffer findITerm A] getNet]
set port_net [[$buffer findITerm Y] getNet]
odb::dbInst_destroy $buffer
[$block findBTerm {scan_out[13]}] disconnect
odb::dbNet_destroy $port_net
[$block findBTerm {scan_out[13]}] connect $gated

# L3 gone
odb::dbInst_destroy [lane 3]

write_db $::env(OUT_DB)
