# Port buffers and the placer's repair buffers come without supply connections.
global_connect

# PORT BUFFERS AT THEIR PINS
# The placer draws a port buffer towards its loads: in run4, 13 input buffers stood over 140 um from their pins,
# and the port drove that wire alone (389.7 ps of slew at input485/A against 320). Each port buffer goes back to
# its pin, and the resizer buffers the long net behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 1} {
      set port [lindex [$net getBTerms] 0]
    }
  }
  if {$port eq ""} {
    continue
  }
  set pin [$port getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  incr moved
}
utl::info FLW 950 "$moved port buffers placed at their pins"
