# ==============================================================================
# route_drc.tcl : the router's checker on an area of a routed database
# ==============================================================================

# Used by eco_route_check.tcl and scripts/check_route_drc.tcl, in a process
# that has read the database afresh and writes no database. drt::check_drc
# works in tiles of 7 global-routing cells and reports false markers where a
# tile ends: on the flow's small example block, with cells of 0.57 um, an
# ECO-routed M2 wire that lies across a tile's edge at y = 3.99 um read as
# four end-of-line markers of its own net, which tiles of other sizes do not
# report. So the area is checked three times, with the cell grid set for
# tiles of 17, 21.3 and 13.1 um, and a marker counts when every run reports
# it. A report that is missing, or has a line that cannot be read, is an
# error.

# Markers of a check_drc report, each {type sources layer x1 y1 x2 y2}, in um
proc route_drc_markers {path} {
  if {![file exists $path]} {
    error "route_drc: no report $path"
  }
  set source [open $path r]
  set lines [split [read $source] "\n"]
  close $source
  set markers {}
  set type ""
  set sources ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "route_drc: a box without a type in $path: $line"
      }
      lappend markers [list $type [string trim $sources] $layer $x1 $y1 $x2 $y2]
      set type ""
    } else {
      error "route_drc: unparsed line in $path: $line"
    }
  }
  return $markers
}

# The markers of the area box (database units) that all three runs report.
# Reports go to PREFIX_TILE.rpt. The markers that only some runs report are
# returned in the variable that dropped names.
proc route_drc_area {box prefix dropped} {
  upvar $dropped false_markers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set runs {}
  foreach tile {17 21.3 13.1} {
    set step [expr {int($tile * $dbu / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
    drt::check_drc -box $box -output_file ${prefix}_$tile.rpt
    set found [dict create]
    foreach marker [route_drc_markers ${prefix}_$tile.rpt] {
      lassign $marker type sources layer x1 y1 x2 y2
      dict set found [list $type $layer $x1 $y1 $x2 $y2] $marker
    }
    lappend runs $found
  }
  set counted {}
  set false_markers {}
  set seen [dict create]
  foreach found $runs {
    dict for {key marker} $found {
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set all 1
      foreach other $runs {
        if {![dict exists $other $key]} {
          set all 0
        }
      }
      if {$all} {
        lappend counted $marker
      } else {
        lappend false_markers $marker
      }
    }
  }
  return $counted
}
