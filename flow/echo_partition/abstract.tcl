# Echo partition views for the top

source flow/lib/stage.tcl
source flow/echo_partition/setup.tcl
set_thread_count $threads

# Time the views without the driving cells, which would count into every arc
set no_driver 1
open_stage place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_slow $results/$design.lib
puts "wrote $results/$design.lef and $results/$design.lib"
