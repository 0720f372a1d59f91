# The written model's inputs get the kit's slew limit (default_max_transition, 320 ps at
# every corner). Without it the level above neither repairs nor checks the slew that
# reaches the block's first cells: the flat view of r14 read up to 893 ps there.
proc liberty_input_slew_limit {liberty limit} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
  if {$count == 0} {
    error "no input pin in $liberty"
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 995 "slew limit $limit on $count input pins of $liberty"
}
