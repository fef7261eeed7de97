# Timing model of the routed block at one corner

source scripts/handoff_corner.tcl
set sdc_file $::env(HANDOFF_SDC)
set liberty_file $::env(HANDOFF_LIBERTY)
set library finfoot_ssc_$corner

# Drop the driving cells from the functional constraints. The model counts
# the clock port's driver into every arc, so a neighbour would read the
# block's hold about 25 ps better than flat timing does.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set model_sdc $work_dir/func_${corner}.model.sdc
set channel [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
if {!$dropped} {
  error "no set_driving_cell line in $sdc_file"
}
read_sdc $model_sdc
puts "handoff model: $sdc_file read at $corner without its $dropped driving cells"

# Write the model, then give it a header of its own
write_timing_model -library_name $library -cell_name finfoot_ssc $work_dir/$library.lib
set channel [open $work_dir/$library.lib]
set text [read $channel]
close $channel
set output [open $liberty_file w]
puts $output "/* Finfoot-SSC timing model at [string toupper $corner], written by scripts/handoff_model.tcl from $database and [file tail $sdc_file] */"
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {generated-by:} $line]} {
    continue
  }
  puts $output $line
}
close $output
puts "handoff model: $liberty_file written"
