# Every partition pin is on the north edge, so the partition keeps its own routing out of its west and east margins
# on the vertical layers, Metal2 and Metal4: a routing blockage over each margin. The abstract's obstructions of those
# layers then stand at the core, and the top runs its corridors' vertical wires in the margins without touching the
# partition's. The horizontal layers are left open: blocked as well, they gave the global router no capacity in the
# core's first column of routing cells (14 overflowing edges, GRT-0116), and the corridors need only vertical tracks
# there. The south margin is left alone, since the abstract keeps it obstructed (the supply grid reaches into it).
proc margin_blockages {layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set boxes [list \
    [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
    [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]]
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "margins: no layer $name"
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 <= $x1 || $y2 <= $y1} {
        error "margins: empty margin $box"
      }
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      incr count
    }
  }
  puts "margins: $count routing blockages over the west and east margins"
}
