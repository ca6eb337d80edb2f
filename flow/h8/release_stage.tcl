# H8 runs release 1.0's scripts as they are, with its own names in place of
# the release's. Each name must occur in the script.

# Every replaced occurrence goes to the log with its line and the whole word
# around it, so that a run record shows what was mapped. A name that stands
# inside a longer name is marked, because the replacement changes that name too.
proc release_stage_log {script text names} {
  set number 0
  set total 0
  set inside 0
  foreach line [split $text \n] {
    incr number
    foreach {from to} $names {
      foreach span [regexp -all -inline -indices $from $line] {
        lassign $span first last
        regexp {^[A-Za-z0-9_.$/]*} [string range $line $first end] tail
        set head_start $first
        while {$head_start > 0 && [string match {[A-Za-z0-9_.$/]} [string index $line $head_start-1]]} {
          incr head_start -1
        }
        set word [string range $line $head_start [expr {$first + [string length $tail] - 1}]]
        set kind ""
        if {[string match {[A-Za-z0-9_]} [string index $line $first-1]] ||
            [string match {[A-Za-z0-9_]} [string index $line $last+1]]} {
          set kind " (inside a longer name)"
          incr inside
        }
        puts "release stage: $script:$number: $word as [string map $names $word]$kind"
        incr total
      }
    }
  }
  puts "release stage: $script: $total occurrences replaced, $inside of them inside a longer name"
}

proc release_stage {script names} {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {from to} $names {
    if {![regexp {^[A-Za-z0-9_]+$} $from]} {
      error "release stage: $from is not a plain name"
    }
    if {[string first $from $text] < 0} {
      error "release stage: $script does not name $from"
    }
  }
  puts "release stage: $script with [join [lmap {from to} $names {format "%s as %s" $from $to}] {, }]"
  release_stage_log $script $text $names
  uplevel #0 [string map $names $text]
}
