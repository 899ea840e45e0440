# ==============================================================================
# check_eco_access.tcl : pin names of the hold ECO's routing retries
# ==============================================================================

# openroad -exit scripts/check_eco_access.tcl, with ECO_ACCESS_PINS naming a
# file of pins in the form of 5_4_eco_route.pins. Reads the two-level netlist
# tests/cases/eco_access_names.v on the ASAP7 views of $FLOW_HOME, then:
# - each line of the file must name a cell pin of the database
#   (eco_access_iterm of flow/common/eco_access.tcl);
# - eco_access_apply must count every line against the one pin that the
#   database holds, so that a pin named in both forms counts as one pin with
#   as many attempts as lines;
# - the scan flop's cell name in the database must carry a backslash before
#   each bracket, the form in which the detailed router names a pin.
# Exits 1 on the first miss, with "ECO ACCESS CHECK FAIL" and its reason, and
# prints "ECO ACCESS CHECK PASS" otherwise. Like eco_access.tcl, it is outside
# the build and CI (make eco-access-check runs it).

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {reason} {
  puts "ECO ACCESS CHECK FAIL: $reason"
  exit 1
}

if {![info exists ::env(ECO_ACCESS_PINS)] || ![file exists $::env(ECO_ACCESS_PINS)]} {
  fail "no file of pins (ECO_ACCESS_PINS)"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $root/tests/cases/eco_access_names.v
link_design eco_access_names
source $root/flow/common/eco_access.tcl

set block [ord::get_db_block]
set flop {g_layer\[2\].u_layer_unit/g_bank\[1\].g_entry\[1\].low_n\[11\]$_DFF_P_}
if {[$block findInst $flop] eq "NULL"} {
  set names {}
  foreach inst [$block getInsts] {
    lappend names [$inst getName]
  }
  fail "the scan flop is not named '$flop' in the database (it holds: [join $names {, }])"
}
puts "eco_access check: database cell name '$flop'"

set lines [eco_access_read $::env(ECO_ACCESS_PINS)]
if {[llength $lines] == 0} {
  fail "$::env(ECO_ACCESS_PINS) names no pin"
}
set pins [dict create]
foreach line $lines {
  if {[catch {eco_access_iterm $line} iterm]} {
    fail $iterm
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts "eco_access check: '$line' is pin '$name'"
  dict incr pins $name
}

# eco_access_apply's own count, read from its report lines
set ::said {}
rename puts eco_access_check_puts
proc puts {args} {
  lappend ::said [lindex $args end]
  eco_access_check_puts {*}$args
}
if {[catch {eco_access_apply $::env(ECO_ACCESS_PINS) /nonexistent/eco_cells.txt} message]} {
  rename puts {}
  rename eco_access_check_puts puts
  fail "eco_access_apply: $message"
}
rename puts {}
rename eco_access_check_puts puts
set attempts {}
set summary {}
foreach line $::said {
  if {[regexp {^eco_access: attempt ([0-9]+) at pin (.*), reach [0-9.]+ um$} $line -> attempt pin]} {
    lappend attempts $attempt
  } elseif {[regexp {^eco_access: [0-9]+ nets around ([0-9]+) pins to route again} $line -> count]} {
    set summary $count
  }
}
if {$summary eq ""} {
  fail "eco_access_apply printed no summary line"
}
if {$summary != [dict size $pins]} {
  fail "eco_access_apply counted $summary pins, the file names [dict size $pins]"
}
set expected {}
dict for {name count} $pins {
  lappend expected [expr {$count + 1}]
}
if {[lsort -integer $attempts] ne [lsort -integer $expected]} {
  fail "eco_access_apply gave attempts {$attempts}, the file gives {$expected}"
}
puts "ECO ACCESS CHECK PASS: [llength $lines] lines, [dict size $pins] pins, attempts {$attempts}"
