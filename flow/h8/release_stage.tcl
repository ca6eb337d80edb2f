# H8 runs release 1.0's scripts as they are, with its own names in place of
# the release's. Each name must occur in the script.

proc release_stage {script names} {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {from to} $names {
    if {[string first $from $text] < 0} {
      error "release stage: $script does not name $from"
    }
  }
  puts "release stage: $script with [join [lmap {from to} $names {format "%s as %s" $from $to}] {, }]"
  uplevel #0 [string map $names $text]
}
