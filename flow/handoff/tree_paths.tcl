# ============================================================================
# tree_paths.tcl : clock tree paths of the top view from its sinks
# ============================================================================

# Closing brace of a group
proc group_end {text open} {
  set depth 0
  set at $open
  while {[regexp -indices -start $at {[{}]} $text brace]} {
    set at [lindex $brace 0]
    if {[string index $text $at] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $at
    }
    incr at
  }
  error "unbalanced braces after character $open"
}

# Clock tree paths of one cell
proc clock_tree_paths {text cell} {
  set header {\ycell\s*\(\s*"?}
  append header $cell {"?\s*\)\s*\{}
  if {![regexp -indices $header $text found]} {
    return {}
  }
  set cell_end [group_end $text [lindex $found 1]]
  set pattern {\ypin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\ytiming\s*\(\s*\)\s*\{}
  set groups {}
  set pin ""
  set at [lindex $found 1]
  while {[regexp -indices -start $at $pattern $text match name] && [lindex $match 0] < $cell_end} {
    set at [lindex $match 1]
    if {[lindex $name 0] >= 0} {
      set pin [string range $text {*}$name]
      continue
    }
    set group_last [group_end $text $at]
    set group [string range $text $at $group_last]
    if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $group -> side]} {
      foreach edge {rise fall} {
        set value_pattern cell_$edge
        append value_pattern {\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
        if {![regexp -indices $value_pattern $group -> value]} {
          error "$cell/$pin: $side clock tree path without a cell_$edge value"
        }
        set number [string trim [string range $group {*}$value]]
        if {![string is double -strict $number]} {
          error "$cell/$pin: $side clock tree path cell_$edge is '$number', not one number"
        }
        if {[dict exists $groups [list $pin $side $edge]]} {
          error "$cell/$pin: two $side clock tree paths"
        }
        dict set groups [list $pin $side $edge] \
          [list $number [expr {$at + [lindex $value 0]}] [expr {$at + [lindex $value 1]}]]
      }
    }
    set at $group_last
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# A sink clocks a check or launches data and passes the clock no further. A
# clock gate passes it on to the flops it gates, which are counted, so its
# own gating check is no sink.
sta::find_timing
set sink_roles {setup hold recovery removal {Reg Clk to Q} {Latch En to Q}}
set sinks {}
set visited {}
foreach clock [all_clocks] {
  set pending [$clock sources]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    if {[dict exists $visited $pin]} {
      continue
    }
    dict set visited $pin 1
    set onward {}
    set checks 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
        lappend onward [$edge to_pin]
      } elseif {[$edge role] in $sink_roles} {
        incr checks
      }
    }
    $edges finish
    if {$checks && ![llength $onward]} {
      lappend sinks $pin
    }
    lappend pending {*}$onward
  }
}
if {![llength $sinks]} {
  error "no clock sinks from the sources of [get_object_names [all_clocks]]"
}

# ----------------------------------------------------------------------------
# Internal trees of the macros
# ----------------------------------------------------------------------------

set internal {}
set library_texts {}
foreach sink $sinks {
  set cell [get_property [get_cells -of_objects $sink] liberty_cell]
  set cell_name [get_name $cell]
  set port [lindex [split [get_full_name $sink] /] end]
  if {[dict exists $internal $cell_name $port]} {
    continue
  }
  set file [get_property [get_property $cell library] filename]
  # Library text, read once
  if {![dict exists $library_texts $file]} {
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    dict set library_texts $file [read $channel]
    close $channel
  }
  set delays {}
  if {[string first clock_tree_path [dict get $library_texts $file]] >= 0} {
    if {[catch {clock_tree_paths [dict get $library_texts $file] $cell_name} groups]} {
      error "[file tail $file]: $groups"
    }
    dict for {key group} $groups {
      lassign $key pin side edge
      if {$pin eq $port} {
        dict set delays [list $side $edge] [lindex $group 0]
      }
    }
  }
  if {[dict size $delays] ni {0 4}} {
    error "[file tail $file]: $cell_name/$port lacks a rise or fall clock tree path"
  }
  dict set internal $cell_name $port $delays
}
unset library_texts

# ----------------------------------------------------------------------------
# Earliest and latest sink of each clock edge
# ----------------------------------------------------------------------------

set latency {}
set counted {}
foreach sink $sinks {
  set cell_name [get_name [get_property [get_cells -of_objects $sink] liberty_cell]]
  set delays [dict get $internal $cell_name [lindex [split [get_full_name $sink] /] end]]
  set found 0
  foreach side {min max} {
    foreach transition {rise fall} {
      set inside [expr {[dict size $delays] ? [dict get $delays [list $side $transition]] : 0.0}]
      set paths [[lindex [$sink vertices] 0] path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        set time [expr {[sta::time_sta_ui $arrival] + $inside}]
        set key [list $clock $source_edge $side]
        if {![dict exists $latency $key] || $time == [tcl::mathfunc::$side $time [lindex [dict get $latency $key] 0]]} {
          dict set latency $key [list $time [get_full_name $sink]]
        }
        dict set counted $clock $sink 1
        set found 1
      }
      $paths finish
    }
  }
  if {!$found} {
    error "clock sink [get_full_name $sink] has no propagated clock arrival"
  }
}

# ----------------------------------------------------------------------------
# Corrected view
# ----------------------------------------------------------------------------

# The clock tree paths of the model are written again from the latency at
# every sink, because write_timing_model drops the slice tree latency at the
# slice pin it picks and counts neither the SRAM write clocks nor every flop.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "[file tail $model]: the model or the session is not in ps"
}
if {[catch {group_end $text [string first "\{" $text]} library_end]} {
  error "[file tail $model]: $library_end"
}
if {[string trim [string range $text $library_end+1 end]] ne ""} {
  error "[file tail $model]: text after the library group"
}
set written [clock_tree_paths $text uyuni_rfa]
if {![dict size $written]} {
  error "[file tail $model]: no clock tree paths to correct in cell uyuni_rfa"
}

# Each figure is rounded outward, so that it still brackets the sinks
set corrected {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [$clock sources] {
    foreach side {min max} {
      foreach source_edge {rise fall} {
        set key [list [get_full_name $source] $side $source_edge]
        if {[dict exists $corrected $key]} {
          error "[get_full_name $source] is the source of two clocks"
        }
        if {![dict exists $written $key]} {
          error "[file tail $model]: no $side clock tree path cell_$source_edge on [get_full_name $source]"
        }
        if {![dict exists $latency [list $name $source_edge $side]]} {
          error "no $side latency of a $source_edge edge of $name at any sink"
        }
        set time [lindex [dict get $latency [list $name $source_edge $side]] 0]
        set rounded [expr {$side eq "min" ? floor($time * 1e5) : ceil($time * 1e5)}]
        dict set corrected $key [format %.5f [expr {$rounded / 1e5}]]
      }
    }
  }
}

# New values, last first
set spans {}
dict for {key group} $written {
  if {![dict exists $corrected $key]} {
    error "[file tail $model]: clock tree path [join $key { }] is on no clock source"
  }
  lappend spans [list {*}[lrange $group 1 2] $key]
}
foreach span [lsort -integer -decreasing -index 0 $spans] {
  lassign $span first last key
  set text [string replace $text $first $last [dict get $corrected $key]]
}

# Read back
set check [clock_tree_paths $text uyuni_rfa]
dict for {key value} $corrected {
  if {![dict exists $check $key] || [lindex [dict get $check $key] 0] ne $value} {
    error "[file tail $view]: [join $key { }] reads back other than $value"
  }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-11s %-5s %6s %10s %10s %10s %10s  %s" \
  clock edge sinks "min was" "min now" "max was" "max now" "earliest and latest sink"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [$clock sources] 0]]
  foreach source_edge {rise fall} {
    lassign [dict get $latency [list $name $source_edge min]] early early_sink
    lassign [dict get $latency [list $name $source_edge max]] late late_sink
    puts [format "%-11s %-5s %6d %10.3f %10s %10.3f %10s  %s, %s" $name $source_edge \
      [dict size [dict get $counted $name]] \
      [lindex [dict get $written [list $port min $source_edge]] 0] [dict get $corrected [list $port min $source_edge]] \
      [lindex [dict get $written [list $port max $source_edge]] 0] [dict get $corrected [list $port max $source_edge]] \
      $early_sink $late_sink]
  }
}
