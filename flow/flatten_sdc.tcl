# ----------------------------------------------------------------------------
# flatten_sdc.tcl
# A mode's SDC with the project files it sources written inline
# ----------------------------------------------------------------------------

# A revision's SDC may source another's from the project root, which a copy
# handed off elsewhere could not find. Files named by an absolute path (the
# sign-off command's sdc.tcl) stay sourced.
proc flatten {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set flat {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file pathtype $file] eq "relative"} {
      lappend flat "# $line" {*}[flatten $file] "# end of $file"
    } else {
      lappend flat $line
    }
  }
  return $flat
}

lassign $argv input output
set sink [open $output w]
puts $sink "# Written by flow/flatten_sdc.tcl from $input"
puts $sink [join [flatten $input] "\n"]
close $sink
