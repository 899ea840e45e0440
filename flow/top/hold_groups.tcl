# ==============================================================================
# hold_groups.tcl : hold buffers and clock offsets of the routed top
# ==============================================================================

# The platform's libraries put timing groups on output pins, which the reader
# reports for every such cell. The flow suppresses the same message.
suppress_msg 1212

set corner  [lindex $::env(CORNERS) 0]
set results $::env(TOP_HOLD_RESULTS)
set design  [list $results/6_final.odb $results/6_final.sdc $results/6_final.spef]
foreach file $design {
  if {![file readable $file]} {
    utl::error FLW 970 "Missing $file."
  }
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# Each corner has a session of its own with only its own libraries, because
# the engine views of both corners define the same cell.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
lassign $design odb sdc spef
read_db $odb
read_sdc $sdc
read_spef $spef

# As in sign-off, the shared part of the launch and capture clock paths is
# credited only under on-chip-variation analysis.
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]

utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 971 "No parasitic annotation summary."
}

# Hold uncertainty of both clocks in the top's constraints (ps)
set uncertainty 8.0

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Arrivals and paths
# ------------------------------------------------------------------------------
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 972 "No rising arrival at [get_full_name $pin]."
  }
  return $value
}

# Nominal arrival, midway between the early and late derated ones
proc middle_arrival {pin} {
  return [expr {([arrival $pin min] + [arrival $pin max]) / 2.0}]
}

proc clock_pin {cell} {
  set name [expr {[get_property $cell ref_name] eq "dtf_engine" ? "clk_core" : "CLK"}]
  return [get_pins [get_full_name $cell]/$name]
}

proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# The offset is the late capture arrival less the shared path credit and the
# early launch arrival, as the hold check takes it. An engine's offset is
# taken at its clock pin, and its view's hold time and clock-to-output carry
# the engine's own insertion.
# A pin's arrival is read only after the path, because reading it frees the
# paths found. Ports start at their reference register's arrival, since every
# minimum input delay of the top is zero.
proc path_figures {path} {
  set capture  [ps [$path target_clk_delay]]
  set hold     [ps [$path margin]]
  set required [ps [$path data_required_time]]
  set arrival  [ps [$path data_arrival_time]]
  set credit   [expr {$capture + $::uncertainty + $hold - $required}]
  if {$credit < -0.01} {
    utl::error FLW 973 "Required time at [get_full_name [get_property $path endpoint]]\
      does not follow from its clock, uncertainty and hold time."
  }

  set buffers 0.0
  set previous 0.0
  set points [get_property $path points]
  foreach point $points {
    set time [get_property $point arrival]
    if {[string match hold*/Y [get_full_name [get_property $point pin]]]} {
      set buffers [expr {$buffers + $time - $previous}]
    }
    set previous $time
  }
  set slack [get_property $path slack]
  set start [get_property $path startpoint]

  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [arrival [clock_pin [get_cells -of_objects $start]] min]
  }

  set offset [expr {$capture - $credit - $launch}]
  set own    [expr {$arrival - $launch - $buffers}]
  set needed [expr {$offset + $::uncertainty + $hold - $own}]
  return [dict create offset $offset hold $hold own $own needed $needed buffers $buffers slack $slack]
}

# ------------------------------------------------------------------------------
# Endpoint groups
# ------------------------------------------------------------------------------
set groups {
  link_ports   "lnk_ ports to link capture"
  link_core    "link to core at the gearbox"
  spine        "spine tap to spine tap"
  engine_in    "spine tap to engine input"
  engine_out   "engine output to readers"
  config       "configuration table"
  scan_config  "scan, configuration table"
  scan         "scan, other chains"
  other        "other core paths"
  untimed      "no timed path"
}

proc group_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_port [expr {[get_ports -quiet $start] ne ""}]
  set end_port   [expr {[get_ports -quiet $end] ne ""}]
  set pin [expr {$end_port ? $end : [get_property [get_property $path endpoint] lib_pin_name]}]

  if {[string match scan_* $pin] || $pin in {SI SE} || ($start_port && [string match scan_* $start])} {
    return [expr {[string match u_config_decoder.gen_entry* $end] ? "scan_config" : "scan"}]
  }
  if {[string match u_engine_* $end]} {
    return engine_in
  }
  if {[string match u_engine_* $start]} {
    return engine_out
  }
  if {[string match u_link_gearbox.* $end]} {
    if {$start_port} {
      return link_ports
    }
    set from [get_name [get_property $path startpoint_clock]]
    set to   [get_name [get_property $path endpoint_clock]]
    if {$from eq "clk_link" && $to eq "clk_core"} {
      return link_core
    }
  }
  if {[string match gen_column*.u_spine_tap.* $end]} {
    return spine
  }
  if {[string match u_config_decoder.gen_entry* $end]} {
    return config
  }
  return other
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# Each buffer goes to the group of the endpoint of the worst hold path through
# it, the endpoint its chain serves.
foreach group [dict keys $groups] {
  set buffer_count($group) 0
  set buffer_delay($group) 0.0
  set group_ends($group) {}
}
set figures {}
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr total

  set output [get_pins $name/Y]
  set path [find_timing_paths -through $output -path_delay min]
  if {$path eq ""} {
    set group untimed
  } else {
    set group [group_of $path]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $figures $end]} {
      dict set figures $end [path_figures $path]
      lappend group_ends($group) $end
    }
  }
  incr buffer_count($group)
  set buffer_delay($group) [expr {$buffer_delay($group) + [arrival $output min] - \
    [arrival [get_pins $name/A] min]}]
}
if {$total == 0} {
  utl::error FLW 974 "No hold buffers in $odb."
}

# ------------------------------------------------------------------------------
# Groups without hold buffers
# ------------------------------------------------------------------------------
# The crossing into the gearbox and the engine inputs are measured on every
# endpoint of their kind, since no hold buffer leads to them.
proc add_endpoint {path} {
  set group [::group_of $path]
  set end [get_full_name [get_property $path endpoint]]
  if {$::buffer_count($group) == 0 && ![dict exists $::figures $end]} {
    dict set ::figures $end [::path_figures $path]
    lappend ::group_ends($group) $end
  }
}

set crossing {}
foreach path [find_timing_paths -from [get_clocks clk_link] -to [get_clocks clk_core] -path_delay min \
    -group_path_count 5000 -endpoint_path_count 1] {
  lappend crossing [get_full_name [get_property $path endpoint]]
}
foreach end $crossing {
  add_endpoint [find_timing_paths -from [get_clocks clk_link] -to [get_pins $end] -path_delay min]
}

set engine_inputs {}
foreach path [find_timing_paths -to [get_pins -of_objects [get_cells u_engine_*] -filter "direction == input"] \
    -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
  lappend engine_inputs [get_full_name [get_property $path endpoint]]
}
foreach end $engine_inputs {
  add_endpoint [find_timing_paths -to [get_pins $end] -path_delay min]
}

# ------------------------------------------------------------------------------
# Group table
# ------------------------------------------------------------------------------
proc spread {values} {
  set sorted [lsort -real $values]
  return [list [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
    [lindex $sorted 0] [lindex $sorted end]]
}

# The flow's hold repair stops at this slack (ps), so buffer delay up to the
# needed delay plus the margin is called for.
set margin $::env(HOLD_SLACK_MARGIN)

# The report is committed, so it names its inputs from the project root.
set ::root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc project_path {path} {
  set prefix $::root/
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

set lines {}
lappend lines "Hold buffers of dtf_top by endpoint group, $corner corner"
lappend lines ""
lappend lines "Database    [project_path $odb]"
lappend lines "Parasitics  [project_path $spef] ($unannotated drivers unannotated)"
lappend lines "Constraints [project_path $sdc]"
lappend lines ""
lappend lines "Offset is the late capture arrival less the shared path credit and the early launch"
lappend lines "arrival, at the engine's clock pin for engine paths. Needed is offset + $uncertainty ps + hold"
lappend lines "- own delay, on the worst hold path through each buffer. Called is the share of the"
lappend lines "buffer delay on those paths that the needed delay plus the $margin ps repair margin calls for."
lappend lines "Groups without hold buffers are measured on every endpoint of their kind."
lappend lines ""
lappend lines [format "%-28s %7s %8s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s" \
  group buffers "delay" ends offset min max hold own needed max "on path" slack called]
lappend lines [format "%-28s %7s %8s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s" \
  "" "" "(ns)" "" "(ps)" "" "" "" "" "" "" "" "" "(%)"]
set summed_count 0
set summed_delay 0.0
dict for {group title} $groups {
  set count $buffer_count($group)
  set delay [expr {$buffer_delay($group) / 1000.0}]
  set summed_count [expr {$summed_count + $count}]
  set summed_delay [expr {$summed_delay + $delay}]
  set ends $group_ends($group)
  if {[llength $ends] == 0} {
    lappend lines [format "%-28s %7d %8.2f %5d" $title $count $delay 0]
    continue
  }

  foreach key {offset hold own needed buffers slack} {
    set $key {}
  }
  set present 0.0
  set called 0.0
  foreach end $ends {
    set row [dict get $figures $end]
    foreach key {offset hold own needed buffers slack} {
      lappend $key [dict get $row $key]
    }
    set present [expr {$present + [dict get $row buffers]}]
    set called  [expr {$called + min([dict get $row buffers], max([dict get $row needed] + $margin, 0.0))}]
  }
  lassign [spread $offset] offset_mean offset_min offset_max
  set needed_mean [lindex [spread $needed] 0]
  set needed_max  [lindex [spread $needed] 2]
  set share [expr {$present > 0 ? [format %.0f [expr {100.0 * $called / $present}]] : "-"}]
  lappend lines [format "%-28s %7d %8.2f %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6s" \
    $title $count $delay [llength $ends] $offset_mean $offset_min $offset_max \
    [lindex [spread $hold] 0] [lindex [spread $own] 0] $needed_mean $needed_max \
    [lindex [spread $buffers] 0] [lindex [spread $slack] 0] $share]
}
lappend lines [format "%-28s %7d %8.2f" total $summed_count $summed_delay]

# ------------------------------------------------------------------------------
# Worst offsets between top registers
# ------------------------------------------------------------------------------
# Candidates are ranked on raw late minus early arrivals. The worst of them
# are timed again, so that the shared clock path is credited.
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "dtf_engine"} {
    lappend registers $cell
  }
}
set candidates {}
foreach cell $registers {
  set capture [arrival [clock_pin $cell] max]
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $data lib_pin_name] ni {D SI}} {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start lib_pin_name] ne "CLK"} {
        continue
      }
      lappend candidates [list [expr {$capture - [arrival $start min]}] \
        [get_full_name $start] [get_full_name $data]]
    }
  }
}

set pairs {}
foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 199] {
  lassign $candidate raw start data
  set path [find_timing_paths -from [get_pins $start] -to [get_pins $data] -path_delay min]
  if {$path ne ""} {
    lappend pairs [list [dict get [path_figures $path] offset] $start $data]
  }
}

lappend lines ""
lappend lines "Worst clock offsets between top registers on one data path, $corner corner (ps, um)"
lappend lines ""
lappend lines [format "%-4s %-56s %6s %6s %7s %-56s %6s %6s %7s %7s" \
  "" launch x y early capture x y late offset]
set rank 0
foreach pair [lrange [lsort -real -decreasing -index 0 $pairs] 0 9] {
  lassign $pair offset start data
  set launch_cell  [get_cells -of_objects [get_pins $start]]
  set capture_cell [get_cells -of_objects [get_pins $data]]
  lappend lines [format "%-4d %-56s %6.1f %6.1f %7.1f %-56s %6.1f %6.1f %7.1f %7.1f" [incr rank] \
    [get_full_name $launch_cell] {*}[location $launch_cell] [arrival [get_pins $start] min] \
    $data {*}[location $capture_cell] [arrival [clock_pin $capture_cell] max] $offset]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Registers behind a gate, found through the clock buffers of its branch
proc gated_registers {gate} {
  set registers {}
  set nets [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "CLK"} {
        lappend registers $load
        continue
      }
      # The tree's dummy loads leave their outputs open.
      set cell [get_cells -of_objects $load]
      set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $registers
}

set gated {}
set gate_lines {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set sinks [gated_registers $gate]
  if {[llength $sinks] == 0} {
    utl::error FLW 975 "No registers behind [get_full_name $gate]."
  }
  set arrivals [lmap pin $sinks {middle_arrival $pin}]
  foreach pin $sinks {
    dict set gated [get_full_name $pin] 1
  }
  lappend gate_lines [list [get_full_name $gate] {*}[location $gate] \
    [middle_arrival [get_pins [get_full_name $gate]/CLK]] \
    [middle_arrival [get_pins [get_full_name $gate]/GCLK]] [llength $sinks] {*}[spread $arrivals]]
}

set free {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "dtf_engine" &&
      ![dict exists $gated [get_full_name $pin]]} {
    lappend free [middle_arrival $pin]
  }
}
lassign [spread $free] free_mean free_min free_max

lappend lines ""
lappend lines "Clock gates of the top, $corner corner (nominal arrivals, ps, um)"
lappend lines ""
lappend lines [format "%-44s %6s %6s %7s %7s %9s %7s %7s %7s %10s" \
  gate x y CLK GCLK registers mean min max "after free"]
foreach gate [lsort -index 0 -dictionary $gate_lines] {
  lassign $gate name x y input output count mean low high
  lappend lines [format "%-44s %6.1f %6.1f %7.1f %7.1f %9d %7.1f %7.1f %7.1f %10.1f" \
    $name $x $y $input $output $count $mean $low $high [expr {$mean - $free_mean}]]
}
lappend lines [format "%-44s %6s %6s %7s %7s %9d %7.1f %7.1f %7.1f" "free clk_core registers" "" "" "" "" \
  [llength $free] $free_mean $free_min $free_max]

set report [open $::env(TOP_HOLD_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
