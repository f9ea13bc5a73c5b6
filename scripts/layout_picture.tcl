# usage: DB=FILE.odb PPM=FILE.ppm openroad -no_init -exit scripts/layout_picture.tcl
# one pixel per 2 um: macros red, scan flops blue, buffers and inverters green, other cells grey,
# hard blockages pink, partial ones orange, signal pins black, supply pins amber
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 2000.0
set width [expr {int(ceil([$die xMax] / $scale))}]
set height [expr {int(ceil([$die yMax] / $scale))}]
set image [lrepeat [expr {$width * $height}] {255 255 255}]

proc paint {box colour} {
  global image width height scale
  set x1 [expr {int([$box xMin] / $scale)}]
  set x2 [expr {min($width - 1, int(([$box xMax] - 1) / $scale))}]
  set y1 [expr {int([$box yMin] / $scale)}]
  set y2 [expr {min($height - 1, int(([$box yMax] - 1) / $scale))}]
  for {set y $y1} {$y <= $y2} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $x1} {$x <= $x2} {incr x} {
      lset image [expr {$row + $x}] $colour
    }
  }
}

# core and blockages
paint [$block getCoreArea] {245 245 245}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    paint [$blockage getBBox] {255 225 170}
  } else {
    paint [$blockage getBBox] {255 150 150}
  }
}

# cells, then macros on top
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *fill* $master] || [string match *decap* $master]} {
    continue
  }
  if {[string match *sdf* $master]} {
    paint [$inst getBBox] {30 80 200}
  } elseif {[string match *buf* $master] || [string match *inv* $master]} {
    paint [$inst getBBox] {40 150 40}
  } else {
    paint [$inst getBBox] {120 120 120}
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    paint [$inst getBBox] {180 70 70}
  }
}

# pins as small squares
foreach bterm [$block getBTerms] {
  set colour {0 0 0}
  if {[$bterm getSigType] in {POWER GROUND}} {
    set colour {255 140 0}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $scale)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $scale)}]
    for {set dy -3} {$dy <= 3} {incr dy} {
      for {set dx -3} {$dx <= 3} {incr dx} {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px >= 0 && $px < $width && $py >= 0 && $py < $height} {
          lset image [expr {($height - 1 - $py) * $width + $px}] $colour
        }
      }
    }
  }
}

set file [open $::env(PPM) w]
puts $file "P3\n$width $height\n255"
foreach pixel $image {
  puts $file $pixel
}
close $file
