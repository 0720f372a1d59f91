source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
set corner $::env(IRF_ABSTRACT_CORNER)
set liberty $::env(IRF_ABSTRACT)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $liberty

# The model's inputs get the kit's slew limit (default_max_transition, 320 ps at every
# corner). Without it the level above neither repairs nor checks the slew that reaches
# a partition's first cells: the flat view of r14 read up to 893 ps there.
set file [open $liberty]
set text [read $file]
close $file
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$count == 0} {
  error "abstract: no input pin in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 995 "abstract: slew limit on $count input pins of $liberty"

write_abstract_lef -bloat_occupied_layers $::env(IRF_ABSTRACT)/$::env(DESIGN_NAME).lef
