# ==============================================================================
# clock_balance.tcl : arrival measures shared by the tree scripts
# ==============================================================================

source /opt/signoff/sdc.tcl

set ::clock_tree_built 1

# Engine clock insertion at one corner, min and max from the engines' Liberty,
# each the mean of rise and fall (ps).
proc engine_insertion {corner} {
  set files $::env([string toupper $corner]_LIB_FILES)
  set lib [lsearch -inline -glob $files *dtf_engine_${corner}.lib]
  if {$lib eq ""} {
    utl::error FLW 960 "No engine Liberty for the $corner corner."
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> rise fall]} {
      utl::error FLW 961 "No ${kind}_clock_tree_path in $lib."
    }
    dict set found $kind [expr {($rise + $fall) / 2.0}]
  }
  return $found
}

# Rising-edge arrival at a pin, midway between early and late (ps).
proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    utl::error FLW 962 "No $clock arrival at $pin ($corner)."
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc engine_clock_pins {} {
  set names {}
  foreach pin [get_pins u_engine_*/clk_core] {
    lappend names [get_full_name $pin]
  }
  return $names
}

# Arrival that the engines' own flops see: pin arrival plus the middle of the
# insertion range their view gives.
proc engine_flop_arrival {corner} {
  set insertion [engine_insertion $corner]
  set middle [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
  return [expr {[mean_arrival [engine_clock_pins] clk_core $corner] + $middle}]
}

# Core flops that capture link data, found as endpoints of link-to-core paths.
proc crossing_capture_pins {} {
  set pins {}
  foreach path [find_timing_paths -from [get_clocks clk_link] -to [get_clocks clk_core] \
      -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![string match u_engine_* $cell]} {
      lappend pins $cell/CLK
    }
  }
  return [lsort -unique $pins]
}

# Top registers that launch into the engines or capture from them. Each set of
# paths is read before the next search, which frees the previous one.
proc engine_facing_pins {} {
  set inputs  [get_pins -of_objects [get_cells u_engine_*] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells u_engine_*] -filter "direction == output"]
  set pins {}
  foreach {side end} [list -to startpoint -from endpoint] {
    set engine_pins [expr {$side eq "-to" ? $inputs : $outputs}]
    foreach path [find_timing_paths $side $engine_pins -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1] {
      set pin [get_property $path $end]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![string match u_engine_* $cell]} {
        lappend pins $cell/CLK
      }
    }
  }
  return [lsort -unique $pins]
}
