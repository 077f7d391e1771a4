# Flow settings with 7 ns of wire delay on every clock-gate enable, which the gating report must refuse

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set gate_enable_delay 7.0
