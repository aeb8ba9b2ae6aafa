# The views are written one corner a session, since with several corners
# loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# the routed partition by default; CI takes early views of the placed one
set stage 6_final
if { [info exists ::env(VIEWS_STAGE)] } {
  set stage $::env(VIEWS_STAGE)
}
set views $::env(RESULTS_DIR)
if { [info exists ::env(VIEWS_DIR)] } {
  set views $::env(VIEWS_DIR)
  file mkdir $views
}
read_db $::env(RESULTS_DIR)/$stage.odb
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read without it. The port budgets stay on the clock
# edge here, since the arcs below are measured with delays of their own.
set ::timing_views 1
if { [info exists ::env(VIEWS_SDC)] } {
  read_sdc $::env(VIEWS_SDC)
} else {
  read_sdc $::env(PARTITION_SDC)
}
set_propagated_clock [all_clocks]

# the functional constraints hold scan_en low, and the views keep its arcs
# for the shift mode of the level above
unset_case_analysis [get_ports scan_en]

# The top's functional constraints give scan_en no input delay, since they hold it. Its arcs are
# taken on clk_core, which times it in the shift mode.
if { $::env(DESIGN_NAME) eq "ebr_top" } {
  set_input_delay 0 -clock [get_clocks clk_core] [get_ports scan_en]
}

# the model takes source latency into its arcs
set_clock_latency -source 0 [all_clocks]

# boundary slews
# Every arc of the model is a scalar taken at one slew, so the data inputs are
# taken at the slew limit that the view gives them (the kit's 320 ps), and the
# clock pin at both ends of a window of 10 to 80 ps, which the top's tree keeps
# with a buffer beside each partition's clock pin: setup arcs see the earliest
# internal clock and hold arcs the latest. At 0 ps, as before, the broadcast
# into u_part0 read 149 ps better than flat timing of run 008, whose pins saw
# up to 1,011 ps.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {VDD VSS} } {
    lappend data_inputs $port
  }
}
set data_slew 320
set clock_slew_min 10
set clock_slew_max 80
set_input_transition -max $data_slew $data_inputs
set_input_transition -min 0 $data_inputs
set_input_transition -min $clock_slew_min $clock_ports
set_input_transition -max $clock_slew_max $clock_ports

# write_timing_model goes ahead of every other timing command: on the routed partition a
# timing update before it raised its clock-to-output arcs by 10 to 31 ps
set corner $::env(CORNERS)
set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $model

# port clocks
# Each data input is measured below on the clock of its own input delay, read here from the
# startpoint of its paths before the delays are replaced; with -unconstrained a port whose paths
# are all cut still shows it. A port with no clock whose paths are all bounded by set_max_delay,
# like an asynchronous reset, keeps the model's arcs. Any other port without a single clock
# stops the views, and the model is removed so that make does not take it as written.
set port_clocks [dict create]
set unclocked {}
foreach port $data_inputs {
  set launching {}
  set bounded 1
  foreach path [find_timing_paths -from $port -path_delay max -unconstrained \
    -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if { $clock ne "NULL" } {
      lappend launching [get_name $clock]
    } elseif { ![$path is_path_delay] } {
      set bounded 0
    }
  }
  set launching [lsort -unique $launching]
  if { [llength $launching] == 1 } {
    dict lappend port_clocks [lindex $launching 0] $port
  } elseif { [llength $launching] > 1 } {
    lappend unclocked "[get_full_name $port] ([join $launching {, }])"
  } elseif { !$bounded } {
    lappend unclocked "[get_full_name $port] (no input delay)"
  }
}
if { [llength $unclocked] > 0 } {
  file delete $model
  utl::error FLW 788 "data inputs without a single clock in the constraints: [join $unclocked {, }]"
}

# derated setup and hold arcs
# write_timing_model leaves set_timing_derate out of its setup and hold arcs,
# and the level above derates no check arc, so the level's own 5% would be
# lost. Each arc is measured again on the derated paths, from the port with a
# zero input delay on its own clock to the worst register of that clock and
# edge, and written over the model's.
proc check_margins { ports clock } {
  set related [get_full_name [get_property $clock sources]]
  set period [get_property $clock period]
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -${edge}_from $port -to $clock \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if { $path eq "" || [$path is_path_delay] } {
          continue
        }
        set slack [get_property $path slack]
        dict set margins $name $related $check $edge [expr { $check eq "setup" ? $period - $slack : -$slack }]
      }
    }
  }
  return $margins
}

# every setup and hold value of the model as pin, clock pin, check, edge, written and measured
proc write_margins { model margins } {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set related ""
  set check ""
  set edge ""
  set values {}
  set result {}
  foreach line $lines {
    if { [regexp {^\s*pin\("(.*)"\)} $line -> pin] } {
      set check ""
    } elseif { [regexp {related_pin : "(.*)";} $line -> related] } {
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge] } {
    } elseif { $check ne "" && $edge ne "" && [regexp {^(\s*)values\("([^"]*)"} $line -> indent written] } {
      set measured ""
      if { [dict exists $margins $pin $related $check $edge] } {
        set measured [dict get $margins $pin $related $check $edge]
        set line [format {%svalues("%.5f");} $indent $measured]
      }
      lappend values [list $pin $related $check $edge $written $measured]
      set edge ""
    }
    lappend result $line
  }
  set channel [open $model w]
  puts -nonewline $channel [join $result \n]
  close $channel
  return $values
}

set_clock_uncertainty 0 [all_clocks]
set margins [dict create]
dict for {clock ports} $port_clocks {
  set_input_delay 0 -clock $clock $ports
  set margins [dict merge $margins [check_margins $ports [get_clocks $clock]]]
}
set values [write_margins $model $margins]

# values per clock
foreach clock [all_clocks] {
  set related [get_full_name [get_property $clock sources]]
  set taken {}
  foreach value $values {
    if { [lindex $value 1] eq $related && [lindex $value 5] ne "" } {
      lappend taken $value
    }
  }
  utl::info FLW 790 "[get_name $clock]: [llength $taken] setup and hold values of $model taken with derates"
  foreach check {setup hold} {
    set arcs [lsearch -all -inline -exact -index 2 $taken $check]
    if { [llength $arcs] == 0 } {
      continue
    }
    set before [lindex [lsort -real -decreasing -index 4 $arcs] 0]
    set after [lindex [lsort -real -decreasing -index 5 $arcs] 0]
    utl::info FLW 789 [format "%s: worst %s arc %.2f ps (%s %s) as written by write_timing_model, %.2f ps (%s %s) with derates" \
      [get_name $clock] $check [lindex $before 4] [lindex $before 0] [lindex $before 3] \
      [lindex $after 5] [lindex $after 0] [lindex $after 3]]
  }
}

# A port's arcs to another clock's registers are crossings, and the arcs of an asynchronous
# input or of a path under set_max_delay are bounded alone: no clock period gives them a figure,
# so they keep write_timing_model's values without the derate, and the warning names them.
set kept [lsearch -all -inline -exact -index 5 $values ""]
if { [llength $kept] > 0 } {
  set crossings [lsort -unique [lmap value $kept { format "%s to %s" [lindex $value 0] [lindex $value 1] }]]
  utl::warn FLW 791 "[llength $kept] setup and hold values of $model carry no derate: [join $crossings {, }]"
}

# slew limits
# A pin with no limit is never repaired above, and the arcs hold only up to
# the slews they were taken at.
set channel [open $model]
set text [read $channel]
close $channel
foreach port $data_inputs {
  set name [string map {[ \\[ ] \\]} [get_full_name $port]]
  regsub "(pin\\(\"$name\"\\) .\\n\\s*direction : input;\\n)" $text "\\1      max_transition : $data_slew;\n" text
}
foreach port $clock_ports {
  regsub "(pin\\(\"[get_full_name $port]\"\\) .\\n\\s*direction : input;\\n)" $text "\\1      max_transition : $clock_slew_max;\n" text
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

  # the top's notch and the layers above its own stay open to the chip
  if { $::env(DESIGN_NAME) eq "ebr_top" } {
    source flow/ebr_top/geometry.tcl
    puts [exec python3 flow/lib/trim_abstract.py $views/$::env(DESIGN_NAME).lef --cut {*}[notch_box] \
      --layers LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6 M7]
  }
}

# clock insertion at the boundary registers
# The model's one insertion figure (max_clock_tree_path) stands for every register: 254.2 ps at
# SS for run 015's partition, whose broadcast input registers stood 223 to 228 ps after the
# clock pin in flat timing of the top. The level above aims each partition's clock pin at the
# registers that talk to it across the boundary, so for each data port bus this writes the
# clock arrival at the registers that capture from it (inputs) or launch into it (outputs),
# late at this corner, at both ends and the middle of the clock pin's slew window.
# The table is written for the routed layout only, which the level above aims at; the early
# views of a placed layout, which CI writes, go without it (it takes about 6 minutes a corner).
if { $stage eq "6_final" } {
  proc boundary_clock_pins { port direction } {
    if { $direction eq "input" } {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
    }
    set clock_pins {}
    foreach path $paths {
      set pin [get_property $path [expr { $direction eq "input" ? "endpoint" : "startpoint" }]]
      if { [get_property $pin is_port] } {
        continue
      }
      foreach candidate [get_pins -of_objects [$pin instance]] {
        if { [get_property $candidate is_register_clock] } {
          lappend clock_pins $candidate
        }
      }
    }
    return [lsort -unique $clock_pins]
  }

  proc boundary_arrival { pin } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" } {
      return ""
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  set skipped {scan_in scan_out scan_en}
  set buses [dict create]
  foreach port [concat $data_inputs [all_outputs]] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    if { $bus in $skipped } {
      continue
    }
    set direction [get_property $port direction]
    foreach pin [boundary_clock_pins $port $direction] {
      dict set buses "$bus $direction" [get_full_name $pin] $pin
    }
  }
  set insertion $views/$::env(DESIGN_NAME)_${corner}_insertion.txt
  set channel [open $insertion w]
  puts $channel "# bus direction registers clock_pin_slew_ps min_ps mean_ps max_ps: late clock arrival at the\n# registers behind each data port bus at the $corner corner, from the clock pin, written by flow/ebr_partition/views.tcl"
  foreach slew [list $clock_slew_min [expr { ($clock_slew_min + $clock_slew_max) / 2 }] $clock_slew_max] {
    set_input_transition $slew $clock_ports
    sta::worst_slack_cmd max
    dict for {key pins} $buses {
      set arrivals {}
      foreach pin [dict values $pins] {
        set arrival [boundary_arrival $pin]
        if { $arrival ne "" } {
          lappend arrivals $arrival
        }
      }
      if { [llength $arrivals] == 0 } {
        utl::error FLW 849 "no clock arrival at the registers behind $key"
      }
      puts $channel [format "%s %d %d %.1f %.1f %.1f" $key [llength $arrivals] $slew [tcl::mathfunc::min {*}$arrivals] \
        [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  close $channel
  utl::info FLW 850 "clock insertion at the registers of [dict size $buses] port buses written to $insertion"
}
