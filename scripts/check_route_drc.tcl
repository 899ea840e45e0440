# check_route_drc.tcl : the router's checker, run afresh on a routed database
#
# Environment: DRC_DB (database to read), DRC_OUT (folder for the reports).
# Runs drt::check_drc over the whole die with the technology's rules, fixed
# wires included, three times with tiles of different sizes, and counts each
# marker that every run reports (flow/common/route_drc.tcl). Prints each marker and "ROUTE DRC: N markers";
# exits 1 when N is not 0, and when a report is missing or cannot be read.
source [file join [file dirname [file normalize [info script]]] .. flow common route_drc.tcl]
read_db $::env(DRC_DB)
set die [[ord::get_db_block] getDieArea]
file mkdir $::env(DRC_OUT)
if {[catch {
  set counted [route_drc_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    $::env(DRC_OUT)/whole dropped]
} message]} {
  puts "ROUTE DRC: $message"
  exit 1
}
foreach marker $dropped {
  lassign $marker type sources layer x1 y1 x2 y2
  puts "ROUTE DRC: not in every tiling: $type on $layer at ($x1, $y1) - ($x2, $y2): $sources"
}
foreach marker $counted {
  lassign $marker type sources layer x1 y1 x2 y2
  puts "ROUTE DRC: $type on $layer at ($x1, $y1) - ($x2, $y2): $sources"
}
puts "ROUTE DRC: [llength $counted] markers"
exit [expr {[llength $counted] == 0 ? 0 : 1}]
