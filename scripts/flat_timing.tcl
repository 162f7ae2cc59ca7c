set started [clock seconds]

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# The timer's output as a string, so that its warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc ps {value} {
  format %.1f $value
}

if {[catch {

# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set corner [setting CORNER SS]
set top_dir [file normalize [setting FLAT_TOP build/signoff/sqrd]]
set lane_dir [file normalize [setting FLAT_LANE build/signoff/sqrd_lane]]
set constraints [file normalize [setting FLAT_CONSTRAINTS constraints]]
set modes [setting FLAT_MODES {func shift mbist}]
set out [file normalize [file join [setting BUILD build] flat_timing]]
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
file mkdir $out $out/liberty

# The specification asks for setup at the slow corner and hold at the slow
# and the fast one.
switch -- $corner {
  SS { set checks {setup hold} }
  FF { set checks {hold} }
  default { error "CORNER must be SS or FF, not '$corner'" }
}

set top_netlist [need $top_dir/layout/final.v]
set lane_netlist [need $lane_dir/layout/final.v]
set top_spef [need $top_dir/parasitics/$corner.spef]
set lane_spef [need $lane_dir/parasitics/$corner.spef]
set sdc {}
foreach mode $modes {
  dict set sdc $mode [need $constraints/sqrd_$mode.sdc]
}

# LIBRARIES
# With ENA or SE held at 1, OpenSTA clocks no register behind an ICG while
# the gate's falling CLK to GCLK arc carries its when condition, so every
# gated register would go untimed in scan shift. The run-time copies of the
# sequential libraries drop that condition, as sign-off's own copies do.
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$stamp.lib
    if {$group ne "SEQ"} {
      lappend libraries [need $kit/$name.gz]
      continue
    }
    set source [open [need $kit/$name]]
    set lines [split [read $source] \n]
    close $source
    set edited 0
    set kept {}
    foreach line $lines {
      if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
          && [string match *combinational_fall* [lindex $kept end]]} {
        incr edited
        continue
      }
      lappend kept $line
    }
    if {$edited == 0} {
      error "$name has no ICG falling arc with a when condition to remove"
    }
    set copy [open $out/liberty/$name w]
    puts -nonewline $copy [join $kept \n]
    close $copy
    lappend libraries $out/liberty/$name
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256} {
  lappend libraries [need $kit/$macro.lib]
}

# Warning 1212 is the kit's own (timing groups on output ports).
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# NETLISTS
# A cell or module that the netlists do not define is a warning to the
# linker, which then links nothing.
set link_log [captured {
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design -no_black_boxes sqrd
}]
puts -nonewline $link_log
if {[regexp -line {^Warning.*$} $link_log warning]} {
  error "linking sqrd: $warning"
}

set lanes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "sqrd_lane"} {
    lappend lanes [get_full_name $instance]
  }
}
if {![llength $lanes]} {
  error "the top netlist holds no instance of sqrd_lane"
}
set cells [llength [sta::network_leaf_instances]]
puts "flat netlist: $cells leaf instances, lanes [join $lanes {, }]"

# PARASITICS
# The top goes first. A lane's net that reaches a port joins the top's
# network of that net, and reading the top after the lanes would replace it.
set spef_log [captured {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}]
puts -nonewline $spef_log
if {[regexp -line {^Warning.*$} $spef_log warning]} {
  error "reading the parasitics: $warning"
}

# A driver without parasitics counts only when its net reaches a load. The
# kit's clock load cells and a few dead gate outputs drive nothing.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names '$name', which is not a pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads 0
  set connected [[$net highest_connected_net] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated [get_full_name $pin]
  }
}
puts "parasitics: $listed drivers unannotated, [llength $unannotated] of them with loads, $partial partially annotated"

# ANALYSIS
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1

set failures {}
if {[llength $unannotated] || $partial} {
  lappend failures "[llength $unannotated] loaded nets without parasitics, $partial partially annotated (first: [join [lrange $unannotated 0 4] {, }])"
}

# The constraints take the port budgets from the mean clock arrival at the
# top's own registers, as when the top is timed with the lanes' views. While
# a mode's file is read, the clock helper that it sources is shown no clock
# pin inside a lane and none on a macro.
set ::hidden_sinks [list $lanes {fakeram7_256x256 fakeram7_64x256}]
proc top_registers {args} {
  set found [::sta::all_registers_of_flat_design {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lassign $::hidden_sinks lanes macros
  set kept {}
  foreach pin $found {
    set name [get_full_name $pin]
    set inside 0
    foreach lane $lanes {
      if {[string first $lane/ $name] == 0} {
        set inside 1
      }
    }
    if {!$inside && [get_property [$pin instance] ref_name] ni $macros} {
      lappend kept $pin
    }
  }
  return $kept
}

set summary [open $out/$corner.tsv w]
puts $summary [join {corner mode check region worst_ps tns_ns violating within_50ps} \t]

foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries

  # The helper refuses a second input delay with a reference pin on one
  # port, because OpenSTA can crash once such a delay is replaced. A new mode
  # holds delays of its own, so the record starts empty.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  array unset ::clock_arrival::chosen
  rename ::sta::all_registers ::sta::all_registers_of_flat_design
  rename top_registers ::sta::all_registers
  set code [catch {uplevel #0 [list source [dict get $sdc $mode]]} message]
  rename ::sta::all_registers top_registers
  rename ::sta::all_registers_of_flat_design ::sta::all_registers
  if {$code} {
    error "[dict get $sdc $mode]: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "$corner $mode: ports of [string map {, { against }} $key]"
  }

  set unconstrained [captured { check_setup -verbose -unconstrained_endpoints }]
  set open_ends 0
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> open_ends]} {
    set listed_ends [llength [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}]]
    if {$listed_ends != $open_ends} {
      error "check_setup lists $listed_ends unconstrained endpoints but counts $open_ends"
    }
  } elseif {[string trim $unconstrained] ne ""} {
    error "cannot read check_setup: [string trim $unconstrained]"
  }
  puts "$corner $mode: $open_ends unconstrained endpoints"
  if {$open_ends} {
    puts [string trim $unconstrained]
    lappend failures "$corner $mode: $open_ends unconstrained endpoints"
  }

  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set worst [sta::worst_slack_scene [sta::find_scene $mode] $side]

    # Every endpoint within 50 ps of failing, once, at its worst slack.
    set ends [sta::find_timing_paths -scenes $mode -path_delay $side -group_path_count 100000000 \
                -endpoint_path_count 1 -slack_max 50]
    set slack {}
    set pins {}
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set value [expr {[$end slack] * 1e12}]
      if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
        dict set slack $pin $value
        dict set pins $pin [$end pin]
      }
    }
    set slack [lsort -real -stride 2 -index 1 $slack]

    set listing [open $out/${corner}_${mode}_${check}_endpoints.txt w]
    foreach {pin value} $slack {
      puts $listing "[ps $value]\t$pin"
    }
    close $listing

    set regions [concat [list top] $lanes]
    foreach region [concat all $regions] {
      dict set figures $region {}
    }
    foreach {pin value} $slack {
      set region top
      foreach lane $lanes {
        if {[string first $lane/ $pin] == 0} {
          set region $lane
        }
      }
      dict lappend figures $region $pin $value
      dict lappend figures all $pin $value
    }

    set parts {}
    set worst_pins {}
    foreach region [concat all $regions] {
      set values [dict values [dict get $figures $region]]
      set negative [lmap value $values { if {$value >= 0} continue; set value }]
      set tns [format %.2f [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] / 1000.0 : 0.0}]]
      if {$region eq "all"} {
        set low [expr {$worst > 1e20 ? "none" : [ps [expr {$worst * 1e12}]]}]
        set total "worst $low ps, TNS $tns ns, [llength $negative] violating"
      } elseif {[llength $values]} {
        set low [ps [lindex $values 0]]
        lappend parts "$region $low ([llength $negative])"
        lappend worst_pins [dict get $pins [lindex [dict get $figures $region] 0]]
      } else {
        set low ">50"
        lappend parts "$region $low"
      }
      puts $summary [join [list $corner $mode $check $region $low $tns [llength $negative] [llength $values]] \t]
      if {$region eq "all" && ([llength $negative] || $worst < 0)} {
        lappend failures "$corner $mode $check: $total"
      }
    }
    puts "$corner $mode $check: $total; by region, worst ps (violating): [join $parts {, }]"

    # The worst paths of each group, then the worst one into each region.
    set report $out/${corner}_${mode}_${check}.rpt
    report_checks -scenes $mode -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report
    foreach pin $worst_pins {
      report_checks -scenes $mode -path_delay $side -to $pin -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}
close $summary

# VERDICT
set memory 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> memory
close $status
puts [format "session: %d s, peak memory %.1f GB" [expr {[clock seconds] - $started}] [expr {$memory / 1048576.0}]]
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "FLAT TIMING PASS"

} message]} {
  fail $message
}
exit 0
