# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold at the top.
set lib_corner $::env(VIEW_CORNER)
set input_db $::env(VIEW_SOURCE)
set ::rrg_view 1
source $::env(PROJECT_ROOT)/flow/common/open.tcl
set view_dir $build_dir/views
file mkdir $view_dir

estimate_parasitics -placement

if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_timing_model -library_name ${design}_slow -cell_name $design $view_dir/${design}_slow.lib
} else {
  write_timing_model -library_name ${design}_fast -cell_name $design $view_dir/${design}_fast.lib
}
