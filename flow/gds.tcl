# GDS: DEF streamed with the cells' layouts, then seal ring and fill
source [file join [file dirname [info script]] settings.tcl]

# The final stage's DEF, or the ECO's when GDS_STEM names it
set stem [expr {[info exists ::env(GDS_STEM)] ? $::env(GDS_STEM) : "6_final"}]

set lef_args {}
foreach lef [concat $tech_lef $cell_lefs] {
  lappend lef_args --lef $lef
}
set gds_args {}
foreach gds $cell_gds {
  lappend gds_args --cells $gds
}
exec $::env(PYTHON_EXE) $flow_dir/gds.py $result_dir/$stem.def $result_dir/${stem}_merged.gds \
  --top $design --map $gds_layer_map --allow-empty $gds_allow_empty {*}$lef_args {*}$gds_args \
  >@ stdout 2>@ stderr

# The kit's scripts need its KLayout technology and their own environment
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit_klayout_dir
# The script hands its width to the PCell's Y axis and its height to X, so
# the die's height goes in as the width.
exec klayout -n sg13g2 -zz -r $kit_klayout_dir/tech/scripts/sealring.py \
  -rd width=$die_height -rd height=$die_width \
  -rd input=$result_dir/${stem}_merged.gds -rd output=$result_dir/${stem}_sealed.gds \
  >@ stdout 2>@ stderr

# Fill
# The kit's script fills TopMetal1 and TopMetal2 only. Its Activ and GatPoly
# step does not end on a die this size, and its metal squares left Metal1 to
# Metal5 under 25% in 800 um windows over the logic, so fill.py fills those
# layers in tiles. The PHY's keep-out gets no front-end fill.
exec klayout -n sg13g2 -zz -r $kit_klayout_dir/tech/scripts/filler.py \
  -rd output_file=$result_dir/${stem}_top_fill.gds -rd no_activ -rd no_metal $result_dir/${stem}_sealed.gds \
  >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) $flow_dir/fill.py $result_dir/${stem}_top_fill.gds $result_dir/$stem.gds \
  --top $design --phy-cell serdes_phy --phy-keepout $phy_keepout \
  >@ stdout 2>@ stderr
