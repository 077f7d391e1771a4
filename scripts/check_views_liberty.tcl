# Read a timing model view in the timer

set model $::env(VIEWS_LIBERTY)
read_liberty $model
set cells [get_lib_cells -quiet */*]
puts "views liberty: $model read, [llength $cells] cells, [llength [get_lib_pins -quiet */*/*]] pins"
