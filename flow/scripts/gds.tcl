# GDS of a database's DEF
# the layout tool finds the LEFs named in its technology file relative to the
# DEF's folder, so the file is written for that folder; a DEF streamed from
# elsewhere loses its vias with only a warning; pins go on the kit's pin
# datatype 2, and the cells' and macros' own GDS replace their abstracts.
# The DEF is folder/name.def, and the GDS is written as folder/name.gds
proc write_gds {folder name} {
  set technology $folder/$name.lyt
  exec python3 $::flow_home/util/generate_klayout_tech.py \
    --template $::platform_dir/sg13g2.lyt --output $technology \
    --lef-files $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef \
    $::platform_dir/lef/$::macro_name.lef \
    --reference-dir $folder --map-files $::platform_dir/sg13g2.map >@ stdout 2>@ stderr
  # the kit's macro GDS holds four empty edge cells of its bit array, which the
  # merge would otherwise report as cells without layout
  set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)}
  exec klayout -zz -rd design_name=shadbush_voq -rd in_def=$folder/$name.def \
    -rd in_files=[list $::platform_dir/gds/sg13g2_stdcell.gds $::platform_dir/gds/$::macro_name.gds] \
    -rd seal_file= -rd out_file=$folder/$name.gds -rd tech_file=$technology -rd layer_map= \
    -r $::flow_home/util/def2stream.py >@ stdout 2>@ stderr
}
