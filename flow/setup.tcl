# DESIGN
# FLOW_DESIGN=sqrd_lane runs a stage on the hardened lane, with the lane's
# settings over the top's.
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "sqrd"}]
source [file join [file dirname [info script]] settings.tcl]
if {$design eq "sqrd_lane"} {
  source [file join [file dirname [info script]] lane settings.tcl]
}
# FLOW_SETTINGS_OVERRIDE names a file of settings over these, for a trial
# run; a setting that a trial decides is then committed here.
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)] && $::env(FLOW_SETTINGS_OVERRIDE) ne ""} {
  utl::warn FLW 100 "settings from $::env(FLOW_SETTINGS_OVERRIDE) over the flow's"
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
# Stages up to placement load the slow corner only. From the clock tree on, a
# stage sets corners to {slow fast} before sourcing this file, so that hold
# is repaired against the fast corner.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor {LVT RVT SLVT} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $platform/lib/NLDM/$factor_master.lib
  read_liberty {*}$scope $platform/lib/NLDM/$history_master.lib
  # The lane's early view holds the clock-to-output arcs of its earliest
  # paths, and times hold. The view of the corner times setup.
  if {$design eq "sqrd"} {
    read_liberty {*}$scope -max $lane_views/${lane_master}_$corner.lib
    read_liberty {*}$scope -min $lane_views/${lane_master}_${corner}_early.lib
  }
}

# WIRES AND CELLS
# Called once the design is loaded. M8 and M9 get resistances from the
# extraction rules, which the platform leaves out.
proc prepare_design {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  if {$::cell_padding > 0} {
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
  }
  if {$::regfile_padding > 0 || $::regfile_logic_padding > 0} {
    set storage {}
    set logic {}
    foreach cell [get_cells u_regfile/*] {
      if {[string match {SDF*} [get_property $cell ref_name]] || [string match {DFF*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]]} {
        lappend storage $cell
      } else {
        lappend logic $cell
      }
    }
    if {$::regfile_padding > 0 && [llength $storage] > 0} {
      set_placement_padding -instances $storage -left $::regfile_padding -right $::regfile_padding
    }
    if {$::regfile_logic_padding > 0 && [llength $logic] > 0} {
      set_placement_padding -instances $logic -left $::regfile_logic_padding -right $::regfile_logic_padding
    }
  }
}

# REPAIR LIMIT
# The resizer's -max_utilization is a share of the whole core with macros
# and lanes counted. This gives the share that leaves repair_free_utilization
# of the free core to standard cells.
proc repair_limit {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set fixed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set fixed [expr {$fixed + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set limit [expr {100.0 * ($fixed + $::repair_free_utilization / 100.0 * ($core_area - $fixed)) / $core_area}]
  utl::info FLW 160 [format "repair limit %.1f%% of the core (%.0f%% of the free core, %.0f um2 of macros and lanes)" \
    $limit $::repair_free_utilization $fixed]
  return [format %.1f $limit]
}

# LANE EARLY DELAYS
# For hold repair at the top only, since sign-off times the views as given.
# HOLD CELLS
# Freed around each hold repair and barred again after it, so that no other
# repair takes them.
proc hold_cells_free {} {
  if {![llength $::hold_delay_cells]} { return }
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  utl::info FLW 257 "hold cells freed for hold repair: $::hold_delay_cells"
}

proc hold_cells_barred {} {
  if {![llength $::hold_delay_cells]} { return }
  set_dont_use [get_lib_cells $::hold_delay_cells]
}

proc derate_lane_arcs {} {
  if {$::design ne "sqrd"} { return }
  set lanes [get_cells -filter "ref_name == $::lane_master" *]
  set_timing_derate -early -cell_delay $::lane_early_derate $lanes
  utl::info FLW 161 "[llength $lanes] lanes derated early by $::lane_early_derate for hold repair"
}

proc reset_lane_arcs {} {
  if {$::design ne "sqrd"} { return }
  set_timing_derate -early -cell_delay 0.95 [get_cells -filter "ref_name == $::lane_master" *]
}

# CHECKS
# A get_* that matches nothing is only a warning in OpenSTA. The flow stops on
# it, so a constraint never silently falls away.
proc read_constraints {sdc} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::unmatched "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    utl::error FLW 101 "reading $sdc failed: $result"
  }
  if {[llength $::unmatched]} {
    utl::error FLW 102 "$sdc: [llength $::unmatched] warnings, first: [lindex $::unmatched 0]"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    utl::error FLW 103 "check_setup found unconstrained or unclocked logic"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 104 "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 105 "$open supply pins are not on their supply net"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 106 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 107 "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 108 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != $::macro_count} {
    utl::error FLW 109 "found [llength $macros] macros, expected $::macro_count"
  }
}

# BAND
# The logic band lies between the two macro rows. Its edges and the east edge
# of the history macro come from the placed macros, in microns.
proc band_edges {} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set bottom [[$block getCoreArea] yMin]
  set top [[$block getCoreArea] yMax]
  set corner 0
  set history_top $bottom
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::factor_master $::history_master]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
    if {[[$inst getMaster] getName] eq $::history_master} {
      set corner [$box xMax]
      set history_top [$box yMax]
    }
  }
  return [list [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] [ord::dbu_to_microns $corner] \
    [ord::dbu_to_microns $history_top]]
}

# STREAM PINS
# The pin placer packed the 260 stream inputs into 40 um of the west edge
# beside the ingest logic, and global routing overflowed there (run 14).
# They are spread over the whole band instead, in bit order, on M4 tracks.
proc spread_ports {ports low high} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set y [expr {$::pin_track_offset + round(($y - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.042 $y] -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
}

# PIN REGIONS
# West and east pins stay between the macro rows, and the APB and TAP pins
# sit below the history macro next to their logic. The clock and reset enter
# at the middle of the west edge, beside the lanes' clock pins, so that the
# tree can feed the lanes early from near its root, and the stream inputs
# are spread over the band on either side of them.
proc constrain_pins {} {
  global west_ports east_ports corner_ports center_ports macro_halo die_width
  lassign [band_edges] bottom top corner history_top
  set low [expr {$bottom + $macro_halo}]
  set high [expr {$top - $macro_halo}]
  set corner [expr {$corner + $macro_halo}]
  set middle [expr {($low + $high) / 2}]

  set stream [lsort -dictionary [lmap port [get_ports $west_ports] {get_full_name $port}]]
  set half [expr {[llength $stream] / 2}]
  spread_ports [get_ports [lrange $stream 0 [expr {$half - 1}]]] $low [expr {$middle - 3}]
  spread_ports [get_ports [lrange $stream $half end]] [expr {$middle + 3}] $high
  set_io_pin_constraint -pin_names [get_ports $center_ports] -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
  set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$low-$high
  # With history_own_channel the APB and TAP ports stand on the west edge
  # between the history macro and the band, beside the register and TAP
  # logic, since the south edge under the history macro then leads into its
  # pin channel. Otherwise they stand on the south edge under it.
  if {$::history_own_channel} {
    set_io_pin_constraint -pin_names [get_ports $corner_ports] \
      -region left:[expr {$history_top + $macro_halo}]-[expr {$bottom - $macro_halo}]
  } else {
    set_io_pin_constraint -pin_names [get_ports $corner_ports] -region bottom:0-$corner
  }
  set others {}
  foreach port [get_ports *] {
    set name [get_name $port]
    set grouped 0
    foreach pattern [concat $west_ports $east_ports $corner_ports $center_ports] {
      if {[string match $pattern $name]} { set grouped 1 }
    }
    if {!$grouped} { lappend others $port }
  }
  set_io_pin_constraint -pin_names $others -region bottom:$corner-[expr {$die_width - $macro_halo}]
}

# CLOCK SOURCES
# The input port that drives a pin, traced back through buffers, inverters
# and clock gates, and remembered for each net. Before the tree is built this
# is at most a few cells deep.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  if {![info exists ::net_port($net)]} {
    set ::net_port($net) [trace_port $net]
  }
  return $::net_port($net)
}

proc trace_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SYNCHRONIZERS
# A synchronizer's first stage takes its D from a port or from a flip-flop
# of another clock, through buffers and inverters at most.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {![regexp {^(DFF|SDF)} $master]} { return 0 }
    return [expr {[clock_port [$source findITerm CLK]] ne $clock}]
  }
  return 0
}

# EXTRACTION
# OpenRCX takes a via's resistance from its cut layer in the technology,
# where the platform's LEF gives none. The platform's own via resistances
# (setRC.tcl, in kilohms) go there before every extraction of routed wires;
# V9 joins the supply layers only and takes V8's.
proc extract_routed {{keep ""}} {
  set resistances {}
  set file [open $::platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      dict set resistances $via [expr {$kilohms * 1000.0}]
    }
  }
  close $file
  if {![dict exists $resistances V1]} {
    utl::error FLW 206 "no via resistance in $::platform/setRC.tcl"
  }
  if {![dict exists $resistances V9] && [dict exists $resistances V8]} {
    dict set resistances V9 [dict get $resistances V8]
  }
  dict for {via ohms} $resistances {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { utl::error FLW 207 "no cut layer $via" }
    $layer setResistance $ohms
  }
  # As in sign-off, one process corner of the rules serves every timing
  # corner, and the SPEF is read back for each. Extracted without the
  # process corner or the via resistances, the routed lane read +105.6 ps
  # of setup on done_tag; with both, -36.0 ps, which the flow's timer also
  # read with sign-off's own SPEF (lane run 30).
  if {![info exists ::rcx_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::rcx_corner_defined 1
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [expr {$keep ne "" ? $keep : [file join $::build routed_extraction_[pid].spef]}]
  write_spef $spef
  if {$keep ne ""} return
  if {[llength $::corners] > 1} {
    foreach corner $::corners { read_spef -corner $corner $spef }
  } else {
    read_spef $spef
  }
  file delete $spef
}
