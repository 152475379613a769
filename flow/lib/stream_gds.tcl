set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block $::env(BLOCK)
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/lib/kit.tcl
source $flow_dir/$block/setup.tcl

# the layer file names its LEFs relative to the DEF's folder, or the GDS loses its vias
set lefs [concat [list $tech_lef] $cell_lefs [lmap name $macro_names {macro_lef $name}] \
  [lmap lef $block_lefs {file normalize $lef}]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $build_dir

# the kit ships no layout for its fakeram and fakeregfile macros, which stay empty cells
set cell_gds [lmap tag $vt_tags {expr {"$kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds"}}]
set gds_files [concat $cell_gds [lmap path $::env(BLOCK_GDS) {file normalize $path}]]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/06_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build_dir/$design_name.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# The stream carries the time it was written, so each stream would change the file's hash. It is written
# once more without a time, so that the GDS follows its content alone.
exec klayout -zz -rd in_file=$build_dir/$design_name.gds -rd out_file=$build_dir/$design_name.untimed.gds \
  -r $flow_dir/lib/untimed_gds.py >@ stdout 2>@ stderr
file rename -force $build_dir/$design_name.untimed.gds $build_dir/$design_name.gds
puts "stage: $design_name.gds written, [file size $build_dir/$design_name.gds] bytes"
