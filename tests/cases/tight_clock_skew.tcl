# Flow settings with a 0.05 ns skew limit, which the clock report must refuse

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set clock_skew_limit 0.05
