# H8 runs release 1.0's stage scripts as they are, with its own settings file
# and level names in place of the release's.

proc release_stage {script names} {
  set file [open $script]
  set text [read $file]
  close $file
  set mapped [string map $names $text]
  if {$mapped eq $text} {
    error "release stage: $script names none of [dict keys $names]"
  }
  puts "release stage: $script with [join [lmap {from to} $names {format "%s as %s" $from $to}] {, }]"
  uplevel #0 $mapped
}
