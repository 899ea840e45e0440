# ==============================================================================
# final_names.tcl : plain names for added instances and nets
# ==============================================================================

# A name with an unescaped bus index inside it, such as scan_out[2]_buffer,
# is written to SPEF in a form that no reader matches, so the net's
# parasitics are lost. Such names become scan_out_2_buffer.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {(^|[^\\])\[[0-9]+\][^ ]} $name]} continue
  if {[string match "*\\\\*" $name]} continue
  set plain [string map {[ _ ] {}} $name]
  puts "final_names: $name -> $plain"
  $object rename $plain
  incr renamed
}
puts "final_names: $renamed names changed"
