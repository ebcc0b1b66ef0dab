set out_dir $::env(LANE_IR_DIR)
set rotator_pattern $::env(LANE_IR_ROTATOR)
file mkdir $out_dir

read_db $::env(LANE_IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set file [open $out_dir/design.csv w]
puts $file "key,value"
puts $file "design,[$block getName]"
puts $file "dbu,[$tech getDbUnitsPerMicron]"
puts $file "die,[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "core,[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file

# LAYERS AND TRACKS
# One row for each track pattern across the layer's preferred direction:
# x positions for a vertical layer, y positions for a horizontal one.
set file [open $out_dir/layers.csv w]
puts $file "layer,direction,pitch,width,spacing,origin,step,count"
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set direction [$layer getDirection]
  set axis [expr {$direction eq "VERTICAL" ? "X" : "Y"}]
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] origin count step
    puts $file [join [list [$layer getName] $direction [$layer getPitch] [$layer getWidth] \
      [$layer getSpacing] $origin $step $count] ,]
  }
}
close $file

# INSTANCES
# Fill is left out, since it takes no part in the regions or the load.
set macros [open $out_dir/macros.csv w]
puts $macros "name,master,orient,xmin,ymin,xmax,ymax"
set cells [open $out_dir/cells.csv w]
puts $cells "name,master,type,xmin,ymin,xmax,ymax"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    puts $macros [join [list [$inst getName] [$master getName] [$inst getOrient] {*}$place] ,]
  } else {
    puts $cells [join [list [$inst getName] [$master getName] $type {*}$place] ,]
  }
}
close $macros
close $cells

# SUPPLY SHAPES
# A via is written as its metal boxes. Every shape carries the spacing that
# the layer's rules ask of a neighbour at its width and run length, because
# the wide-metal table of M4 to M7 raises it well above the minimum.
set file [open $out_dir/special.csv w]
puts $file "net,layer,shape,xmin,ymin,xmax,ymax,spacing"
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        set shape VIA
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set shape [$sbox getWireShapeType]
        set boxes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        puts $file [join [list [$net getName] [$layer getName] $shape $x0 $y0 $x1 $y1 \
          [$layer getSpacing $width $length]] ,]
      }
    }
  }
}
close $file

# SIGNAL NETS
# A net counts as a rotator net when it drives or loads a pin of an instance
# whose name matches the rotator pattern.
set nets [open $out_dir/nets.csv w]
puts $nets "id,name,type,pins,rotator_pins"
set wires [open $out_dir/wires.csv.gz w]
zlib push gzip $wires -level 4
puts $wires "net,layer,xmin,ymin,xmax,ymax"
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set id 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr id
  set pins 0
  set rotator_pins 0
  foreach iterm [$net getITerms] {
    incr pins
    if {[regexp $rotator_pattern [[$iterm getInst] getName]]} {
      incr rotator_pins
    }
  }
  puts $nets [join [list $id [$net getName] [$net getSigType] $pins $rotator_pins] ,]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      puts $wires "$id,[[$shape getTechLayer] getName],[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
    }
  }
}
close $nets
close $wires
