# Paths and header handling shared by the hand-off view scripts

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Cells without function, left out of the netlists and of the extraction: pad corners, pad
# fillers and bond pads. The bond pads have no Liberty view.
proc physical_masters {} {
  set names [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {COVER PAD_SPACER} && [lsearch -exact $names [$master getName]] < 0} {
      lappend names [$master getName]
    }
  }
  return [lsort $names]
}

# The SPEF leaves these cells out too, so sessions that read it take them out of the database
# first, or each port net would keep a bond pad pin without parasitics.
proc remove_physical_cells {} {
  set physical [physical_masters]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "views: $removed pad corners, pad fillers and bond pads left out"
}

# The writers put their own name and version on the first line. Committed views get a fixed
# line instead, so that two builds of one layout give the same bytes.
proc restamp {file first_line} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set end [string first "\n" $text]
  if {![string match "*generated-by:*" [string range $text 0 $end]]} {
    error "$file: no writer's line to replace"
  }
  set handle [open $file w]
  puts -nonewline $handle "$first_line[string range $text $end end]"
  close $handle
}
