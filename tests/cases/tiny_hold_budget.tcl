# Flow settings with a hold-buffer budget of 0.01% of the cell area, which the hold report must refuse

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set hold_buffer_budget 0.0001
