# Pictures for the documents, from the placed or the routed DEF

source [file join [file dirname [info script]] settings.tcl]
foreach file $lef_files {
  read_lef $file
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/6_placed.def"}]

# Cells are drawn as a density map in 40 um bins and the supply wires are
# left out, so the floorplan shows and the file stays near 200 kB.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
set options [list -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Placement Density} true}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
# The routed picture shows the signal wires of Metal2 to Metal5 instead, with
# filler cells hidden.
if {[info exists ::env(PICTURE_ROUTED)]} {
  set options [list -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false}]
  foreach layer {Metal1 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
  }
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : [file join [file dirname [info script]] .. doc layout.png]}]
save_image -width 640 {*}$options $picture
