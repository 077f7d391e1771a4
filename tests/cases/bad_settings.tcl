# Flow settings with signals allowed on the top metals, which the floorplan check must refuse

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set signal_layers Metal2-TopMetal2
