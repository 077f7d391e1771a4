# Placement picture for the documents, drawn from the placed DEF

source [file join [file dirname [info script]] settings.tcl]
foreach file $lef_files {
  read_lef $file
}
read_def $results_dir/6_placed.def

# Cells are drawn as a density map in 40 um bins and the supply wires are
# left out, so the floorplan shows and the file stays near 200 kB.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
set options [list -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Placement Density} true}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : [file join [file dirname [info script]] .. doc placement.png]}]
save_image -width 640 {*}$options $picture
