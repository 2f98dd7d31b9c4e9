# =============================================================================
# abstract.tcl    Abstract and one corner's timing view
# =============================================================================

source flow/stage.tcl

# The views leave the port drivers out, or every arc would count the
# clock port's driver. Each corner's view is written in a session of its
# own, since with several corners loaded every view takes the slow
# clock-to-output.
set ::timing_views 1
set clock_tree_built 1
load_stage 10_eco
read_spef $results/10_eco.spef

set views $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $views/$design(top).lef
set_mode func
write_timing_model -scene $design(corner)_func -library_name $design(top)_$design(corner) \
  $views/$design(top)_$design(corner).lib
