# Natron-TL timing abstract check

set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set liberty_path $::env(LIBERTY)
set passed 0
set failed 0

# Port groups of the interfaces
set groups {
  dl_rx {dl_rx_*}
  dl_tx {dl_tx_*}
  dl_fc {dl_fc_* dl_rxfc_* dl_link_up}
  s_axi {s_axi_*}
  m_axi {m_axi_*}
  irq {irq_*}
  scan {scan_in* scan_out*}
}

# Clock of each port as the mode's constraints budget it, first match first
# Functional mode holds scan_out low, so no clock times it there.
set port_clocks [dict create \
  func {{dl_*} tl_clk {s_axi_*} fab_clk {m_axi_*} fab_clk {irq_*} fab_clk
        {scan_in\[[0-4]\]} tl_clk {scan_in\[[5-7]\]} fab_clk} \
  shift {{dl_*} scan_clk {s_axi_*} scan_clk {m_axi_*} scan_clk {irq_*} scan_clk
         {scan_in*} scan_clk {scan_out*} scan_clk}]
set mode_clocks [dict create func {tl_clk fab_clk} shift {scan_clk}]

# Both sides are timed with ideal edges at the ports and this load on each output, in fF
set output_load 4.0

proc result {ok name detail} {
  global passed failed mode corner
  if {$ok} {
    incr passed
    puts "PASS $mode $corner $name: $detail"
  } else {
    incr failed
    puts "FAIL $mode $corner $name: $detail"
  }
}

proc finish {} {
  global passed failed mode corner liberty_path
  puts "Abstract check of [file tail $liberty_path] at $corner: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc port_clock {name} {
  global port_clocks mode
  foreach {pattern clock} [dict get $port_clocks $mode] {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  return ""
}

proc format_ps {value} {
  format %.2f $value
}

# Within 1% or 2 ps, whichever is larger
proc agrees {model flat} {
  expr {abs($model - $flat) <= max(0.01 * abs($flat), 2.0)}
}

# Read the cell's pins, arcs and tables from the Liberty text
# A line that fits no Liberty statement stops the check. A table whose numbers do not fit its axes is kept
# with the error, and fails the figure that needs it.
proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text

  set library [dict create templates {} pins {} units {} cell ""]
  set stack {}
  set pin ""
  set bus ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    set type [lindex $stack end 0]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> opened name]} {
      lappend stack [list $opened $name]
      switch -- $opened {
        cell { dict set library cell $name }
        bus { set bus $name }
        pin { set pin $name }
        timing { set timing [dict create tables {}] }
        lu_table_template { dict set library templates $name {} }
        default {
          if {$type eq "timing"} {
            set table [dict create template $name]
          }
        }
      }
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        error "a closing brace at statement $number has no group to close"
      }
      lassign [lindex $stack end] closed name
      set stack [lrange $stack 0 end-1]
      set type [lindex $stack end 0]
      if {$type eq "timing"} {
        set tables [dict get $timing tables]
        dict lappend tables $closed $table
        dict set timing tables $tables
      } elseif {$closed eq "timing"} {
        set owner [expr {$pin ne "" ? $pin : $bus}]
        dict update library pins pins { dict lappend pins $owner $timing }
      } elseif {$closed eq "pin"} {
        set pin ""
      } elseif {$closed eq "bus"} {
        set bus ""
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?(.*?)"?\s*;$} $line -> attribute value]} {
      switch -- $type {
        library {
          if {$attribute eq "time_unit"} { dict set library units time $value }
        }
        lu_table_template {
          dict set library templates [lindex $stack end 1] $attribute $value
        }
        pin {
          if {$attribute in {direction capacitance}} {
            dict set library pins_info $pin $attribute $value
          }
        }
        timing {
          dict set timing $attribute $value
        }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute arguments]} {
      set arguments [string map {"\"" ""} $arguments]
      switch -- $type {
        library {
          if {$attribute eq "capacitive_load_unit"} { dict set library units capacitance [string map {" " ""} $arguments] }
        }
        lu_table_template {
          dict set library templates [lindex $stack end 1] $attribute $arguments
        }
        default {
          if {[lindex $stack end-1 0] eq "timing"} {
            dict set table $attribute $arguments
          }
        }
      }
    } else {
      error "cannot parse statement $number: [string range $line 0 80]"
    }
  }
  if {[llength $stack]} {
    error "the file ends inside [lindex $stack end 0] [lindex $stack end 1]"
  }
  return $library
}

# Split a list of numbers written with commas
proc numbers {text} {
  set found {}
  foreach word [split $text ,] {
    set word [string trim $word]
    if {![string is double -strict $word]} {
      error "'$word' is no number"
    }
    lappend found $word
  }
  return $found
}

# Position of a value on an axis: the lower index and the fraction towards the next, extrapolated at the ends
proc axis_position {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0.0}
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $axis $low+1]} {
    incr low
  }
  set start [lindex $axis $low]
  set span [expr {[lindex $axis $low+1] - $start}]
  if {$span <= 0} {
    error "axis [join $axis ,] does not rise"
  }
  return [list $low [expr {($value - $start) / $span}]]
}

# Value of a table at the given variables, interpolated as a timer does
proc table_value {library table point} {
  set template [dict get $table template]
  if {$template eq "scalar"} {
    set values [numbers [dict get $table values]]
    if {[llength $values] != 1} {
      error "a scalar table holds [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {![dict exists $library templates $template]} {
    error "no template $template"
  }
  if {[dict exists $library templates $template variable_3]} {
    error "template $template has a third axis"
  }
  set axes {}
  foreach axis {1 2} {
    if {![dict exists $library templates $template variable_$axis]} continue
    set variable [dict get $library templates $template variable_$axis]
    if {![dict exists $point $variable]} {
      error "no value for the variable $variable"
    }
    set key index_$axis
    if {[dict exists $table $key]} {
      set index [numbers [dict get $table $key]]
    } elseif {[dict exists $library templates $template $key]} {
      set index [numbers [dict get $library templates $template $key]]
    } else {
      error "template $template has no $key"
    }
    lappend axes [list $index [dict get $point $variable]]
  }
  set values [numbers [dict get $table values]]
  if {[llength $axes] == 1} {
    lappend axes [list {0} 0]
  }
  lassign $axes first second
  lassign $first rows row_value
  lassign $second columns column_value
  set width [llength $columns]
  if {[llength $values] != [llength $rows] * $width} {
    error "[llength $values] values for a [llength $rows] by $width table"
  }
  lassign [axis_position $rows $row_value] row row_fraction
  lassign [axis_position $columns $column_value] column column_fraction
  set next_row [expr {min($row + 1, [llength $rows] - 1)}]
  set next_column [expr {min($column + 1, $width - 1)}]
  set low_low [lindex $values [expr {$row * $width + $column}]]
  set low_high [lindex $values [expr {$row * $width + $next_column}]]
  set high_low [lindex $values [expr {$next_row * $width + $column}]]
  set high_high [lindex $values [expr {$next_row * $width + $next_column}]]
  set low [expr {$low_low + $column_fraction * ($low_high - $low_low)}]
  set high [expr {$high_low + $column_fraction * ($high_high - $high_low)}]
  return [expr {$low + $row_fraction * ($high - $low)}]
}

# Arcs of a port, its bus's arcs included
proc port_arcs {library name} {
  set arcs {}
  if {[dict exists $library pins $name]} {
    lappend arcs {*}[dict get $library pins $name]
  }
  set bus [regsub {\[\d+\]$} $name {}]
  if {$bus ne $name && [dict exists $library pins $bus]} {
    lappend arcs {*}[dict get $library pins $bus]
  }
  return $arcs
}

# Figures of one port from its arcs of the given types, as {figures {transition value ...}} or {error text}
# Parallel arcs give a timer the largest value for a late figure and the smallest for an early one.
proc model_figures {library name clock types table_kinds side point} {
  set figures {}
  foreach arc [port_arcs $library $name] {
    if {![dict exists $arc timing_type] || [dict get $arc timing_type] ni $types} continue
    if {![dict exists $arc related_pin] || [dict get $arc related_pin] ne $clock} continue
    foreach {kind transition} $table_kinds {
      if {![dict exists $arc tables $kind]} continue
      foreach table [dict get $arc tables $kind] {
        if {[catch {table_value $library $table $point} value]} {
          return [list error "cannot read the $kind table of $name: $value"]
        }
        if {![dict exists $figures $transition]} {
          dict set figures $transition $value
        } else {
          dict set figures $transition [tcl::mathfunc::$side [dict get $figures $transition] $value]
        }
      }
    }
  }
  return [list figures $figures]
}

# Compare the model's and the flat block's figures of a group, port by port
# Each side is a dict of port to {rise value fall value}. The worst is the largest figure, or the smallest
# where worst is min. Ports that no clock times in the mode must have no figure on either side.
proc compare_group {label model flat errors worst count_name timed} {
  if {[llength $errors]} {
    result 0 $label "[lindex $errors 0][others $errors]"
    return
  }
  if {!$timed} {
    if {[dict size $flat] || [dict size $model]} {
      result 0 $label "the mode times none of its $count_name, but [expr {[dict size $flat] ? "the flat block" : "the abstract"}] does"
    } else {
      result 1 $label "the mode times none of its $count_name, and neither side has a figure"
    }
    return
  }
  if {![dict size $flat] && ![dict size $model]} {
    result 0 $label "neither the flat block nor the abstract times any of its $count_name"
    return
  }
  set flat_only {}
  foreach port [lsort [dict keys $flat]] {
    if {![dict exists $model $port]} {
      lappend flat_only $port
    }
  }
  if {[llength $flat_only]} {
    result 0 $label "no arc for [join [lrange $flat_only 0 3] {, }][more $flat_only 4], which the flat block times"
    return
  }
  set model_only {}
  foreach port [lsort [dict keys $model]] {
    if {![dict exists $flat $port]} {
      lappend model_only $port
    }
  }
  if {[llength $model_only]} {
    result 0 $label "arcs for [join [lrange $model_only 0 3] {, }][more $model_only 4], which the flat block does not time"
    return
  }
  set worst_model {}
  set worst_flat {}
  set off {}
  dict for {port figures} $flat {
    foreach transition {rise fall} {
      if {![dict exists $figures $transition]} continue
      set flat_value [dict get $figures $transition]
      if {![dict exists $model $port $transition]} {
        lappend off [list inf "$port has no $transition arc"]
        continue
      }
      set model_value [dict get $model $port $transition]
      if {![agrees $model_value $flat_value]} {
        lappend off [list [expr {abs($model_value - $flat_value)}] \
          "$transition [format_ps $model_value] ps at $port (flat [format_ps $flat_value])"]
      }
      foreach side {model flat} value [list $model_value $flat_value] {
        if {[dict exists [set worst_$side] $transition]} {
          set value [tcl::mathfunc::$worst [dict get [set worst_$side] $transition] $value]
        }
        dict set worst_$side $transition $value
      }
    }
  }
  set figures {}
  foreach transition {rise fall} {
    if {![dict exists $worst_flat $transition]} continue
    set model_value [dict get $worst_model $transition]
    set flat_value [dict get $worst_flat $transition]
    if {![agrees $model_value $flat_value]} {
      lappend off [list [expr {abs($model_value - $flat_value)}] \
        "worst $transition [format_ps $model_value] ps (flat [format_ps $flat_value])"]
    }
    lappend figures "$transition [format_ps $model_value] (flat [format_ps $flat_value])"
  }
  set summary "worst [join $figures {, }] ps over [dict size $flat] $count_name"
  if {[llength $off]} {
    set off [lsort -real -decreasing -index 0 $off]
    result 0 $label "[lindex $off 0 1][others $off]; $summary"
  } else {
    result 1 $label $summary
  }
}

# Note how many more items a message leaves out
proc more {items {shown 1}} {
  set left [expr {[llength $items] - $shown}]
  expr {$left > 0 ? " and $left more" : ""}
}

proc others {items} {
  set left [expr {[llength $items] - 1}]
  expr {$left > 0 ? ", $left more like it" : ""}
}

if {[catch {
  # Read the abstract
  puts "== abstract [file tail $liberty_path], $mode mode, flat block at $corner"
  set library [read_abstract $liberty_path]
  if {[dict get $library cell] ne "natron_tl"} {
    error "the abstract holds no cell natron_tl"
  }
  if {![dict exists $library units time] || [dict get $library units time] ne "1ps"
      || ![dict exists $library units capacitance] || [dict get $library units capacitance] ne "1,fF"} {
    error "the abstract is not in ps and fF"
  }

  # Read the corner and the final database
  foreach vt {LVT SLVT} {
    foreach cell_library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $cell_library
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_db $::env(FINAL_ODB)

  # Apply the timing convention that the models were written with
  source $::env(TIMER_SETUP)

  # Read the constraints the abstract was written from, less their port delays
  # The abstract leaves port delays out, so each input gets a delay of 0 from its own clock instead.
  set constraints [open $::env(SDC)]
  set copy [open $::env(CHECK_DIR)/abstract_check_$mode.sdc w]
  while {[gets $constraints line] >= 0} {
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
      puts $copy $line
    }
  }
  close $constraints
  close $copy
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_DIR)/abstract_check_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # Leave the uncertainty to the top, as the abstract does
  set_clock_uncertainty 0 [all_clocks]
  set_load $output_load [all_outputs]

  # Sort the group ports by direction and clock
  set inputs {}
  set outputs {}
  dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
      set name [get_property $port full_name]
      set clock [port_clock $name]
      if {[get_property $port direction] eq "input"} {
        dict lappend inputs $group [list $name $clock $port]
        if {$clock ne ""} {
          set_input_delay 0 -clock $clock $port
        }
      } else {
        dict lappend outputs $group [list $name $clock $port]
      }
    }
  }

  # Compare setup and hold at the inputs, with the constraints' derates
  # A check from an input delay of 0 ends with setup = period - slack and hold = -slack.
  set edges [dict create related_pin_transition 0.0 constrained_pin_transition 0.0]
  dict for {group ports} $inputs {
    foreach check {setup hold} {
      set model {}
      set flat {}
      set errors {}
      set timed 0
      foreach entry $ports {
        lassign $entry name clock port
        foreach arc_clock [dict get $mode_clocks $mode] {
          lassign [model_figures $library $name $arc_clock ${check}_rising {rise_constraint rise fall_constraint fall} max $edges] kind found
          if {$kind eq "error"} {
            lappend errors $found
          } elseif {[dict size $found]} {
            if {$arc_clock ne $clock} {
              lappend errors "$name has a $check arc from $arc_clock, which does not time it in $mode"
            }
            dict set model $name $found
          }
        }
        if {$clock eq ""} continue
        incr timed
        set period [get_property [get_clocks $clock] period]
        foreach transition {rise fall} {
          set slack [get_property $port slack_[expr {$check eq "setup" ? "max" : "min"}]_$transition]
          if {![string is double -strict $slack] || abs($slack) > 1e6} continue
          dict set flat $name $transition [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
      }
      compare_group "$group/$check" $model $flat $errors max inputs $timed
    }
  }

  # Drop the derates for the delay arcs
  # The abstract's delay arcs carry no derate, so the top's own applies to them. Its checks keep the block's.
  unset_timing_derate

  # Compare the earliest and latest insertion from each clock pin, for each edge
  foreach clock [dict get $mode_clocks $mode] {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
    set flat {}
    set transition ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)} $line -> from to]} {
        set transition [expr {$from eq $to ? $from : ""}]
      } elseif {$transition ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
        dict set flat $transition [list $early $late]
      }
    }
    set arcs [port_arcs $library $clock]
    set figures {}
    set ok 1
    foreach transition {rise fall} kind {cell_rise cell_fall} {
      foreach side {min max} index {0 1} {
        set model_value missing
        foreach arc $arcs {
          if {![dict exists $arc timing_type] || [dict get $arc timing_type] ne "${side}_clock_tree_path"} continue
          if {![dict exists $arc tables $kind]} continue
          set table [lindex [dict get $arc tables $kind] 0]
          if {[catch {table_value $library $table {input_net_transition 0.0 related_pin_transition 0.0}} model_value]} {
            set model_value unreadable
          }
        }
        set flat_value missing
        if {[dict exists $flat $transition]} {
          set flat_value [lindex [dict get $flat $transition] $index]
        }
        if {[string is double -strict $model_value] && [string is double -strict $flat_value]} {
          set ok [expr {$ok && [agrees $model_value $flat_value]}]
        } else {
          set ok 0
        }
        foreach side_value {model_value flat_value} {
          if {[string is double -strict [set $side_value]]} {
            set $side_value [format_ps [set $side_value]]
          }
        }
        lappend figures "$side $transition $model_value (flat $flat_value)"
      }
    }
    result $ok "insertion/$clock" "[join $figures {, }] ps"
  }

  # Compare clock-to-output, late and early, at the constraints' load
  set point [dict create input_net_transition 0.0 related_pin_transition 0.0]
  dict for {group ports} $outputs {
    set late_model {}
    set late_flat {}
    set early_model {}
    set early_flat {}
    set errors {}
    set timed 0
    foreach entry $ports {
      lassign $entry name clock port
      if {$clock ne ""} {
        incr timed
      }
      set capacitance [expr {[dict exists $library pins_info $name capacitance] ? [dict get $library pins_info $name capacitance] : 0.0}]
      dict set point total_output_net_capacitance [expr {$capacitance + $output_load}]
      foreach arc_clock [dict get $mode_clocks $mode] {
        foreach side {max min} {
          lassign [model_figures $library $name $arc_clock rising_edge {cell_rise rise cell_fall fall} $side $point] kind found
          if {$kind eq "error"} {
            lappend errors $found
          } elseif {[dict size $found]} {
            if {$arc_clock ne $clock} {
              lappend errors "$name has a clock-to-output arc from $arc_clock, which does not time it in $mode"
            }
            dict set [expr {$side eq "max" ? "late" : "early"}]_model $name $found
          }
        }
      }
      with_output_to_variable text [list report_arrival -digits 4 $port]
      foreach arc_clock [dict get $mode_clocks $mode] {
        if {![regexp "\\($arc_clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} continue
        if {$arc_clock ne $clock} {
          lappend errors "$arc_clock reaches $name, which it does not time in $mode"
          continue
        }
        foreach transition {rise fall} {
          foreach side {early late} {
            set value [set ${transition}_$side]
            if {[string is double -strict $value]} {
              dict set ${side}_flat $name $transition $value
            }
          }
        }
      }
    }
    compare_group "$group/output_max" $late_model $late_flat $errors max outputs $timed
    compare_group "$group/output_min" $early_model $early_flat $errors min outputs $timed
  }
} message]} {
  result 0 abstract $message
}
finish
