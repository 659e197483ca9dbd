# expect: sets no single supply voltage (::so::volts)
# the IR script of VDD loses the line that gives the power nets their voltage,
# so the IR run's voltage cannot be read and the check must not assume one
set script [file join $::env(CASE_RUN) ir VDD.tcl]
set stream [open $script]
set text [read $stream]
close $stream

set removed [regsub -all -line {^set ::so::volts .*$} $text {} text]
puts "case: $removed voltage lines removed from $script"

set stream [open $script w]
puts -nonewline $stream $text
close $stream
