# Wires of a net as text, special wires from a net's shapes, and wires from
# text, for routing an ECO's changed nets with every other net held.
#
# A wire is written as one line for each of its codes:
#   path LAYER TYPE        a new path on LAYER, of wire type TYPE
#   point X Y              a point of the path, in database units
#   point_ext X Y EXT      a point with its own end extension
#   tech_via NAME          a via of the technology at the last point
#   via NAME               a via of the design at the last point
#   rect DX1 DY1 DX2 DY2   a patch on the path's layer, from the last point
#   iterm INST PIN         the path reaches an instance's pin
#   bterm NAME             the path reaches a port
#   rule NDR LAYER         the path takes the width of a non-default rule (clock nets)
# Junctions, shorts and virtual wires stop every procedure here with an error:
# the router writes none of them, and anything that is not understood must not
# pass. A changed net may not carry a rule.

proc eco_wire_lines {wire} {
  set lines {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set code [$decoder next]
    switch -- $code \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend lines [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend lines [list point_ext {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend lines [list tech_via [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_VIA {
        lappend lines [list via [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend lines [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend lines [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } default {
        error "eco wires: [[$wire getNet] getName] has wire code $code, which this script does not read"
      }
  }
  return $lines
}

# The shapes of a path segment as the database draws them: the layer's width
# across, and half of it beyond each end unless the point gives its own
# extension.
proc eco_segment_box {from to width} {
  lassign $from x0 y0 e0
  lassign $to x1 y1 e1
  set half [expr {$width / 2}]
  if {$y0 == $y1 && $x0 <= $x1} {
    return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $width - $half}]]
  } elseif {$y0 == $y1} {
    return [list [expr {$x1 - $e1}] [expr {$y0 - $half}] [expr {$x0 + $e0}] [expr {$y0 + $width - $half}]]
  } elseif {$x0 == $x1 && $y0 <= $y1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $width - $half}] [expr {$y1 + $e1}]]
  } elseif {$x0 == $x1} {
    return [list [expr {$x0 - $half}] [expr {$y1 - $e1}] [expr {$x0 + $width - $half}] [expr {$y0 + $e0}]]
  }
  error "eco wires: a diagonal segment from ($x0 $y0) to ($x1 $y1)"
}

# A held net: its wire becomes special wiring of the same shapes, and the net
# is marked special, so that neither router reads it as a net to route.
# Returns the number of shapes and the bounding box of them all, which the
# caller holds to the wire's own.
proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return {0 {}}
  }
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  set layer ""
  set rule ""
  set width 0
  set last ""
  set shapes 0
  set box {}
  foreach line [eco_wire_lines $wire] {
    set args [lassign $line code]
    switch -- $code {
      path {
        set layer [$tech findLayer [lindex $args 0]]
        set width [$layer getWidth]
        set rule ""
        set last ""
      }
      rule {
        lassign $args rule_name layer_name
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} { set rule [$tech findNonDefaultRule $rule_name] }
        if {$rule eq "NULL" || $layer_name ne [$layer getName]} {
          error "eco wires: [$net getName] has rule $rule_name on $layer_name, not found for its path"
        }
        set width [[$rule getLayerRule $layer] getWidth]
        if {$last ne ""} { lset last 2 [expr {$width / 2}] }
      }
      point - point_ext {
        lassign $args x y ext
        if {$ext eq ""} { set ext [expr {$width / 2}] }
        set point [list $x $y $ext]
        if {$last ne ""} {
          set rect [eco_segment_box $last $point $width]
          odb::dbSBox_create $swire $layer {*}$rect NONE
          set box [eco_box_add $box $rect]
          incr shapes
        }
        set last $point
      }
      tech_via - via {
        if {$last eq ""} { error "eco wires: [$net getName] has a via before any point" }
        lassign $last x y
        if {$code eq "tech_via"} {
          set via [$tech findVia [lindex $args 0]]
        } else {
          set via [$block findVia [lindex $args 0]]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        foreach cut [$via getBoxes] {
          set box [eco_box_add $box [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]]
        }
        incr shapes
        # The path goes on from the via, on its other layer.
        set bottom [$via getBottomLayer]
        set layer [expr {[$bottom getName] eq [$layer getName] ? [$via getTopLayer] : $bottom}]
        set width [$layer getWidth]
        if {$rule ne ""} { set width [[$rule getLayerRule $layer] getWidth] }
        set last [list $x $y [expr {$width / 2}]]
      }
      rect {
        if {$last eq ""} { error "eco wires: [$net getName] has a patch before any point" }
        lassign $last x y
        lassign $args dx1 dy1 dx2 dy2
        set rect [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        odb::dbSBox_create $swire $layer {*}$rect NONE
        set box [eco_box_add $box $rect]
        incr shapes
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [list $shapes $box]
}

proc eco_box_add {box rect} {
  if {$box eq {}} { return $rect }
  lassign $box a b c d
  lassign $rect x0 y0 x1 y1
  return [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
}

# A net's wire, made again from its lines.
proc eco_encode_wire {net lines} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} { error "eco wires: [$net getName] already has a wire" }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach line $lines {
    set args [lassign $line code]
    switch -- $code {
      path {
        lassign $args name type
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "eco wires: no layer $name" }
        $encoder newPath $layer $type
      }
      point { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      tech_via {
        set via [$tech findVia [lindex $args 0]]
        if {$via eq "NULL"} { error "eco wires: no technology via [lindex $args 0]" }
        $encoder addTechVia $via
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} { error "eco wires: no via [lindex $args 0] in the design" }
        $encoder addVia $via
      }
      rect { $encoder addRect {*}$args }
      iterm {
        lassign $args inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco wires: no instance $inst_name" }
        $encoder addITerm [$inst findITerm $pin]
      }
      bterm {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} { error "eco wires: no port [lindex $args 0]" }
        $encoder addBTerm $bterm
      }
      rule { error "eco wires: [$net getName] is a changed net with a non-default rule" }
      default { error "eco wires: unknown line $line" }
    }
  }
  $encoder end
  return $wire
}
