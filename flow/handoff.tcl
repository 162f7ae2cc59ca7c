# Each corner's timing view is written in a session of its own. With both
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top level.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set started [clock seconds]

# ICG FALLING ARC
# With the clock gates' test enable held at 1, OpenSTA disables the ICG's
# falling CLK to GCLK arc by its when condition and clocks no register
# behind a gate, so a shift view lost every gated register's arcs. Shift
# sessions read copies of the sequential libraries without that condition.
if {$mode eq "shift"} {
  rename read_liberty read_kit_liberty
  proc read_liberty {args} {
    set path [lindex $args end]
    if {[string match asap7sc7p5t_SEQ_* [file tail $path]]} {
      set copy [file join $::env(BUILD) liberty [file tail $path]]
      file mkdir [file dirname $copy]
      set source [open $path]
      set lines [split [read $source] \n]
      close $source
      set kept {}
      set removed 0
      foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
            && [string match *combinational_fall* [lindex $kept end]]} {
          incr removed
          continue
        }
        lappend kept $line
      }
      if {!$removed} {
        error "[file tail $path] has no ICG falling arc with a when condition"
      }
      set target [open $copy w]
      puts -nonewline $target [join $kept \n]
      close $target
      set path $copy
    }
    read_kit_liberty {*}[lrange $args 0 end-1] $path
  }
}

source [file join [file dirname [info script]] setup.tcl]
set source_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$build/handoff"}]
file mkdir $out

# VIEWS OF THIS SESSION
# By default a session writes the Liberty view and the SPEF of its corner,
# and the slow one the abstract LEF and the netlist too. A timing view reads
# its constraints without the driving cells, so the SDC of a mode is written
# in a session of its own.
if {[info exists ::env(HANDOFF_VIEWS)]} {
  set views $::env(HANDOFF_VIEWS)
} else {
  set views {spef lib}
  if {$corner eq "slow"} {
    lappend views lef verilog
  }
}
if {"lib" in $views && "sdc" in $views} {
  utl::error FLW 170 "a Liberty view and an SDC cannot be written in one session"
}

# A view named by its mode is one of the top's, which integration times in
# each mode. The lane's serves every mode of the top.
set model [expr {[info exists ::env(HANDOFF_MODE)] ? "${design}_${mode}_$corner" : "${design}_$corner"}]
set sdc [expr {$mode eq "func" ? $function_sdc : "constraints/${design}_$mode.sdc"}]

read_db $source_db
prepare_design

# PARASITICS
# Extraction leaves the timer without parasitics until the SPEF is read.
if {"lib" in $views || "sdc" in $views || "spef" in $views} {
  if {[info exists ::env(HANDOFF_PLACED)]} {
    estimate_parasitics -placement
  } elseif {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
  } else {
    extract_routed
    write_spef $out/${design}_$corner.spef
    read_spef $out/${design}_$corner.spef
  }
}

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, and a later set_drive does not remove a driving cell.
# A timing view's constraints are therefore read with the driving cells
# left out.
if {"lib" in $views || "sdc" in $views} {
  set ::clock_tree_built 1
  set ::dropped_drivers 0
  if {"lib" in $views} {
    rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_of_sdc
    proc ::sta::set_drive_cell_cmd {args} { incr ::dropped_drivers }
  }
  read_constraints $sdc
  if {"lib" in $views} {
    rename ::sta::set_drive_cell_cmd {}
    rename ::sta::set_drive_cell_of_sdc ::sta::set_drive_cell_cmd
    utl::info FLW 171 "$sdc read without the driving cells of $::dropped_drivers inputs"
  }
  set_propagated_clock [all_clocks]
}

if {"sdc" in $views} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
}

# The lane's view serves every mode of the top, so the scan enable and the
# clock gates' test enable are freed and the scan inputs keep their setup
# arcs. The top's function and BIST constraints hold them off again.
if {"lib" in $views} {
  if {$design eq "sqrd_lane" && ![info exists ::env(HANDOFF_PLACED)]} {
    unset_case_analysis [get_ports $test_ports]
    unset_path_exceptions -setup -to [get_pins -hierarchical */SI]
  }
  write_timing_model -library_name $model -cell_name $design $out/$model.lib

  # write_timing_model lists the supply ports as plain inputs. They become
  # supply pins on the library's voltage map, as in the abstract LEF.
  set file [open $out/$model.lib]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text line voltage]} {
    utl::error FLW 173 "$model.lib has no nominal voltage"
  }
  set voltages {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set group [format "    pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }\n" $name $name \
      [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]]
    if {![regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}\n" $text $group text]} {
      utl::error FLW 174 "$model.lib has no pin $name"
    }
    lappend voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  }
  set text [string map [list $line "$line\n[join $voltages \n]"] $text]
  set file [open $out/$model.lib w]
  puts -nonewline $file $text
  close $file
}

# LAYOUT VIEWS
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
# Fill and tap cells have no Liberty cell, and a netlist for timing and
# simulation leaves them out.
if {"verilog" in $views} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
}

set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> memory
close $status
utl::info FLW 172 [format "hand-off session %s %s (%s): %d s, peak memory %.1f GB" $corner $mode $views \
  [expr {[clock seconds] - $started}] [expr {$memory / 1048576.0}]]
