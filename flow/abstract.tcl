# =============================================================================
# abstract.tcl    Slice LEF and timing view for the top
# =============================================================================

source flow/stage.tcl

# The views leave the port drivers out, or every arc would count the
# clock port's driver. Each corner's view is written in a session of its
# own, since with several corners loaded every view takes the slow
# clock-to-output.
set ::timing_views 1
load_stage 5_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$design(top).lef
set_mode func
write_timing_model -scene $design(corner)_func -library_name $design(top)_$design(corner) \
  $results/$design(top)_$design(corner).lib
