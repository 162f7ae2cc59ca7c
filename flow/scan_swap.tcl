source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_2_pdn.odb
prepare_design

# SCAN FLIP-FLOPS
# Each flip-flop on clk or pclk becomes the SDFH of the same drive and
# flavor under its own name. The TAP's flip-flops on tck stay out of scan.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq "tck"} {
    incr kept
    continue
  }
  if {$clock ni {clk pclk}} {
    utl::error FLW 120 "[$inst getName] is clocked from '$clock'"
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 121 "$swapped flip-flops swapped to SDFH, $kept left on tck"

global_connect
check_supplies

write_db $build/2_3_scan_swap.odb
