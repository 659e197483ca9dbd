read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the placed cells and macros at 4 um a pixel over the die, every wire hidden
set resolution 4.0
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set base [file rootname $::env(PICTURE_PNG)]_base.png
save_image -resolution $resolution -area [list 0 0 $width $height] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $base

# the ECO's changed nets drawn over it, each wire segment as a line; the
# lines go to the image tool in pieces, under the size of one argument
set lines {}
set source [open $::env(PICTURE_NETS)]
set nets 0
while {[gets $source name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr nets
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia]} {
      continue
    }
    set x0 [expr {double([$shape xMin]) / $dbu / $resolution}]
    set x1 [expr {double([$shape xMax]) / $dbu / $resolution}]
    set y0 [expr {($height - double([$shape yMax]) / $dbu) / $resolution}]
    set y1 [expr {($height - double([$shape yMin]) / $dbu) / $resolution}]
    if {$x1 - $x0 > $y1 - $y0} {
      set y0 [set y1 [expr {($y0 + $y1) / 2}]]
    } else {
      set x0 [set x1 [expr {($x0 + $x1) / 2}]]
    }
    lappend lines [format "line %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
    }
  }
}
close $source
set arguments {}
for {set first 0} {$first < [llength $lines]} {incr first 2000} {
  lappend arguments -draw [join [lrange $lines $first [expr {$first + 1999}]] " "]
}
exec convert $base -stroke red -strokewidth 1 {*}$arguments $::env(PICTURE_PNG)
puts "eco_picture: [llength $lines] segments of $nets nets drawn"
