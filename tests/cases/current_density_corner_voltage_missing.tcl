# expect: gives no nom_voltage
# the slow corner's timing script of the func mode reads a copy of its first
# Liberty file without nom_voltage, so the supply that the limit is stated at
# cannot be read
set script [lindex [glob [file join $::env(CASE_RUN) timing func slow* sta.tcl]] 0]
set stream [open $script]
set text [read $stream]
close $stream

regexp -line {^set ::so::libs \[list "([^"]+)"} $text -> library
set stream [open $library]
set liberty [read $stream]
close $stream
set removed [regsub -all -line {^\s*nom_voltage\s*:.*$} $liberty {} liberty]
set copy [file join $::env(CASE_RUN) [file tail $library]]
set stream [open $copy w]
puts -nonewline $stream $liberty
close $stream
puts "case: $removed nom_voltage lines removed in $copy"

set stream [open $script w]
puts -nonewline $stream [string map [list "\"$library\"" "\"$copy\""] $text]
close $stream
