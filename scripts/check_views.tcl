set started [clock seconds]

proc fail {message} {
  puts "CHECK VIEWS FAIL: $message"
  exit 1
}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    error "$name is not set"
  }
  return [lindex $args 0]
}

proc need {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# Each read and each step is announced, so that the driver knows whose
# warnings follow.
proc announce {what path} {
  puts "VIEWS $what $path"
  flush stdout
  return $path
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# KIT
proc kit_lefs {} {
  set lef $::kit/lef
  set files [list $lef/asap7_tech_1x_201209.lef]
  foreach flavor {L R SL} {
    lappend files $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return [concat $files $lef/fakeram7_256x256.lef $lef/fakeram7_64x256.lef]
}

# With ENA or SE held at 1, OpenSTA clocks no register behind an ICG while
# the gate's falling CLK to GCLK arc carries its when condition. The flat
# sessions read copies of the sequential libraries without it, as the shift
# views were written.
proc kit_libraries {corner groups edited} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      if {$group ni $groups} continue
      set name asap7sc7p5t_${group}_${flavor}_${process}_nldm_$stamp.lib
      if {$group ne "SEQ"} {
        lappend files [need $::kit/lib/NLDM/$name.gz]
        continue
      }
      if {!$edited} {
        lappend files [need $::kit/lib/NLDM/$name]
        continue
      }
      set source [open [need $::kit/lib/NLDM/$name]]
      set lines [split [read $source] \n]
      close $source
      set kept {}
      foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
            && [string match *combinational_fall* [lindex $kept end]]} continue
        lappend kept $line
      }
      if {[llength $kept] == [llength $lines]} {
        error "$name has no ICG falling arc with a when condition to remove"
      }
      file mkdir $::out/liberty
      set copy [open $::out/liberty/$name w]
      puts -nonewline $copy [join $kept \n]
      close $copy
      lappend files $::out/liberty/$name
    }
  }
  if {"SEQ" in $groups} {
    lappend files [need $::kit/lib/NLDM/fakeram7_256x256.lib] [need $::kit/lib/NLDM/fakeram7_64x256.lib]
  }
  return $files
}

proc read_libraries {files} {
  foreach file $files {
    read_liberty [announce "READ liberty" $file]
  }
}

# PARASITICS
# A driver without parasitics counts only when its net reaches a load. The
# kit's clock load cells and a few dead gate outputs drive nothing.
proc check_annotation {what} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation after $what"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation names '$name', which is not a pin"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set connected [[$net highest_connected_net] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  puts "parasitics: $what leaves $listed drivers unannotated, [llength $loaded] of them with loads, $partial partially annotated"
  if {[llength $loaded] || $partial} {
    lappend ::failures "$what: [llength $loaded] loaded nets without parasitics, $partial partially annotated (first: [join [lrange $loaded 0 4] {, }])"
  }
}

# PORTS
# The bits of a cell's Liberty pins, with their direction.
proc liberty_pins {library cell} {
  set found {}
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    dict set found [get_name $pin] [get_property $pin direction]
  }
  return $found
}

# The netlist's port bits, as the driver lists them from its header.
proc netlist_ports {design} {
  set ports {}
  set file [open [need $::out/${design}_ports.txt]]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      dict set ports {*}$line
    }
  }
  close $file
  return $ports
}

proc compare_pins {what expected found} {
  set missing [lmap name [dict keys $expected] { if {[dict exists $found $name]} continue; set name }]
  set extra [lmap name [dict keys $found] { if {[dict exists $expected $name]} continue; set name }]
  set turned {}
  dict for {name direction} $expected {
    if {[dict exists $found $name] && [dict get $found $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $found $name])"
    }
  }
  if {[llength $missing]} {
    lappend ::failures "$what lacks [llength $missing] pins: [join [lrange [lsort -dictionary $missing] 0 9] {, }]"
  }
  if {[llength $extra]} {
    lappend ::failures "$what has [llength $extra] unknown pins: [join [lrange [lsort -dictionary $extra] 0 9] {, }]"
  }
  if {[llength $turned]} {
    lappend ::failures "$what turns [llength $turned] pins: [join [lrange $turned 0 9] {, }]"
  }
  puts "pins: $what has [dict size $found] of [dict size $expected]"
}

# The worst slack of every data port in a scene: from an input over its
# paths to every endpoint, into an output over its paths from every
# startpoint. A constant port and a clock source are left out. The slacks
# kept at a port's own vertex can belong to paths under an exception, so
# each port's paths are searched.
proc port_slacks {scene} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    set name [get_full_name $pin]
    if {$name in $sources || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set direction [expr {[$pin is_driver] ? "in" : "out"}]
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst {}
    foreach end [sta::find_timing_paths $through [list $port] -scenes $scene -path_delay min_max -group_path_count 1] {
      set side [$end min_max]
      set slack [$end slack]
      if {![dict exists $worst $side] || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    foreach side {max min} {
      lappend rows [list $name $direction $side [expr {[dict exists $worst $side] ? [ps [dict get $worst $side]] : "untimed"}]]
    }
  }
  return $rows
}

if {[catch {

# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set step [setting VIEWS_STEP]
set top [file normalize [setting VIEWS_TOP]]
set lane [file normalize [setting VIEWS_LANE]]
set out [file normalize [setting VIEWS_OUT]]
set corner [setting VIEWS_CORNER slow]
set corners [setting VIEWS_CORNERS {slow typical fast}]
set modes [setting VIEWS_MODES {func shift}]
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7]
set all_groups {AO INVBUF OA SEQ SIMPLE}
set failures {}
file mkdir $out

switch -- $step {
  top_layout - lane_layout {
    # LEF, LIBERTY, NETLIST, SPEF AND SDC IN OPENROAD
    # The level's netlist is linked against the kit's and the views' LEF,
    # then the level's own LEF and Liberty views are read as a macro of the
    # level above and held to the netlist's ports.
    if {$step eq "top_layout"} {
      set design sqrd
      set views $top
      set sdc_modes [concat $modes [setting VIEWS_TOP_SDC_MODES {}]]
    } else {
      set design sqrd_lane
      set views $lane
      set sdc_modes $modes
    }
    foreach file [kit_lefs] {
      read_lef [announce "READ lef" [need $file]]
    }
    read_libraries [kit_libraries slow $all_groups 0]
    if {$design eq "sqrd"} {
      read_lef [announce "READ lef" [need $lane/sqrd_lane.lef]]
      read_liberty [announce "READ liberty" [need $lane/sqrd_lane_slow.lib]]
    }
    read_verilog [announce "READ netlist" [need $views/$design.v]]
    announce DO "link $design"
    link_design $design

    set ports [netlist_ports $design]
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set bterms [$bterm getName] [string tolower [$bterm getIoType]]
    }
    compare_pins "the linked $design" $ports $bterms
    puts "netlist: $design has [llength [[ord::get_db_block] getInsts]] instances and [dict size $ports] ports"

    foreach view_corner $corners {
      read_spef [announce "READ spef" [need $views/${design}_$view_corner.spef]]
      check_annotation [file tail $views/${design}_$view_corner.spef]
    }

    foreach mode $sdc_modes {
      announce DO "mode $mode"
      set_mode $mode
      read_sdc [announce "READ sdc" [need $views/${design}_$mode.sdc]]
      puts "constraints: $mode has [llength [all_clocks]] clocks"
    }

    # The abstract: a block with the netlist's pins, each with a shape,
    # obstructions on the signal layers and both supplies.
    read_lef [announce "READ lef" [need $views/$design.lef]]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$design.lef defines no macro $design"
    }
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getSigType] $shapes
        continue
      }
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
      if {!$shapes} {
        lappend failures "$design.lef: pin [$mterm getName] has no shape"
      }
    }
    compare_pins "$design.lef" $ports $lef_pins
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type] || ![dict get $supplies $type]} {
        lappend failures "$design.lef has no [string tolower $type] pin with a shape"
      }
    }
    set layers {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict incr layers [$layer getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $layers $layer]} {
        lappend failures "$design.lef has no obstruction on $layer"
      }
    }
    if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
      lappend failures "$design.lef: $design is [$master getType], [$master getWidth] x [$master getHeight]"
    }
    puts [format "abstract: %s is %.3f x %.3f um with %d pins, obstructions on %s" $design \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $lef_pins] \
      [join [lsort -dictionary [dict keys $layers]] " "]]

    # The lane's view serves every mode, one a corner. Read together, the
    # corners' views must hold the same arcs.
    if {$design eq "sqrd_lane"} {
      foreach view_corner $corners {
        read_liberty [announce "READ liberty" [need $views/${design}_$view_corner.lib]]
        compare_pins ${design}_$view_corner.lib $ports [liberty_pins ${design}_$view_corner $design]
      }
    }
  }

  top_liberty {
    # THE TOP'S LIBERTY VIEWS OF ONE MODE IN OPENROAD
    # The modes' views differ in their arcs, so each is read in a session of
    # its own, with the same arcs at every corner.
    set mode [setting VIEWS_MODE]
    set ports [netlist_ports sqrd]
    read_lef [announce "READ lef" [need $kit/lef/asap7_tech_1x_201209.lef]]
    read_lef [announce "READ lef" [need $top/sqrd.lef]]
    foreach view_corner $corners {
      set library sqrd_${mode}_$view_corner
      read_liberty [announce "READ liberty" [need $top/$library.lib]]
      compare_pins $library.lib $ports [liberty_pins $library sqrd]
    }
  }

  top_sdc - lane_sdc {
    # SDC IN OPENSTA
    # Each mode's written SDC against the level's netlist, the lanes as
    # their Liberty views at the top.
    read_libraries [kit_libraries slow $all_groups 0]
    if {$step eq "top_sdc"} {
      set design sqrd
      set views $top
      read_liberty [announce "READ liberty" [need $lane/sqrd_lane_slow.lib]]
      set sdc_modes [concat $modes [setting VIEWS_TOP_SDC_MODES {}]]
    } else {
      set design sqrd_lane
      set views $lane
      set sdc_modes $modes
    }
    read_verilog [announce "READ netlist" [need $views/$design.v]]
    announce DO "link $design"
    link_design $design
    foreach mode $sdc_modes {
      announce DO "mode $mode"
      set_mode $mode
      read_sdc [announce "READ sdc" [need $views/${design}_$mode.sdc]]
      puts "constraints: $mode has [llength [all_clocks]] clocks"
    }
  }

  flat {
    # BOTH LEVELS FLAT IN OPENSTA
    set libraries [kit_libraries $corner $all_groups 1]
    read_libraries $libraries
    set_cmd_units -time ps -capacitance fF
    read_verilog [announce "READ netlist" [need $top/sqrd.v]]
    read_verilog [announce "READ netlist" [need $lane/sqrd_lane.v]]
    announce DO "link sqrd flat"
    link_design -no_black_boxes sqrd
    set lanes {}
    foreach instance [get_cells *] {
      if {[get_property $instance ref_name] eq "sqrd_lane"} {
        lappend lanes [get_full_name $instance]
      }
    }
    if {![llength $lanes]} {
      error "the top's netlist holds no instance of sqrd_lane"
    }
    puts "flat netlist: [llength [sta::network_leaf_instances]] leaf instances, lanes [join $lanes {, }]"

    # The top goes first. A lane's net that reaches a port joins the top's
    # network of that net, and reading the top after the lanes would replace it.
    read_spef [announce "READ spef" [need $top/sqrd_$corner.spef]]
    foreach instance $lanes {
      read_spef -path $instance [announce "READ spef" [need $lane/sqrd_lane_$corner.spef]]
    }
    check_annotation "the flat design at $corner"

    sta::set_analysis_type_cmd on_chip_variation
    foreach mode $modes {
      announce DO "mode $mode"
      set_mode $mode
      define_scene $mode -mode $mode -liberty $libraries
      read_sdc [announce "READ ports" [need $out/flat_$mode.sdc]]
    }
    set table [open $out/flat_$corner.tsv w]
    foreach mode $modes {
      set_mode $mode
      foreach row [port_slacks $mode] {
        puts $table [join [concat $mode $row] \t]
      }
    }
    close $table
  }

  model {
    # THE TOP'S LIBERTY VIEW OF ONE MODE IN OPENSTA
    # A wrapper holds one instance of the top. The lane's view of the corner
    # is read as well.
    set mode [setting VIEWS_MODE]
    set libraries [kit_libraries $corner INVBUF 0]
    read_libraries $libraries
    set_cmd_units -time ps -capacitance fF
    lappend libraries [need $top/sqrd_${mode}_$corner.lib]
    read_liberty [announce "READ liberty" [lindex $libraries end]]
    read_liberty [announce "READ liberty" [need $lane/sqrd_lane_$corner.lib]]
    read_verilog [announce "READ netlist" [need $out/wrapper.v]]
    announce DO "link wrapper"
    link_design sqrd_wrapper
    sta::set_analysis_type_cmd on_chip_variation
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
    read_sdc [announce "READ ports" [need $out/model_$mode.sdc]]
    set table [open $out/model_${corner}_$mode.tsv w]
    foreach row [port_slacks $mode] {
      puts $table [join [concat $mode $row] \t]
    }
    close $table
  }

  default {
    error "VIEWS_STEP must be top_layout, lane_layout, top_liberty, top_sdc, lane_sdc, flat or model, not '$step'"
  }
}

# VERDICT
set memory 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> memory
close $status
puts [format "session: %d s, peak memory %.1f GB" [expr {[clock seconds] - $started}] [expr {$memory / 1048576.0}]]
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CHECK VIEWS DONE"

} message]} {
  fail $message
}
exit 0
