# Wire items, pruning and write-back for ECO 1

# Items of a wire, each one segment, via or patch rectangle:
#   segment LAYER X1 Y1 EXT1 X2 Y2 EXT2   (EXT -1 is the default half width)
#   via VIA TECH X Y
#   rect LAYER X Y DX1 DY1 DX2 DY2
proc wire_items {wire} {
    # Patch rectangles come from the raw opcodes, as in wire_boxes
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [incr index]] \
                [$wire getData [incr index]] [$wire getData [incr index]]]
        }
    }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 2 - 3 { set previous {} }
            1 { set previous [concat [$decoder getPoint] -1] }
            4 - 5 {
                set layer [$decoder getLayer]
                if {$opcode == 5} {
                    set point [$decoder getPoint_ext]
                } else {
                    set point [concat [$decoder getPoint] -1]
                }
                if {[llength $previous] && [lrange $previous 0 1] ne [lrange $point 0 1]} {
                    lappend items [list segment $layer {*}$previous {*}$point]
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend items [list via $via [expr {$opcode == 7}] [lindex $previous 0] [lindex $previous 1]]
            }
            8 {
                lassign [lindex $rects 0] dx1 dy1 dx2 dy2
                set rects [lrange $rects 1 end]
                lappend items [list rect [$decoder getLayer] [lindex $previous 0] [lindex $previous 1] $dx1 $dy1 $dx2 $dy2]
            }
            11 { error "eco1: [[$wire getNet] getName] has a non-default rule" }
        }
    }
    return $items
}

# Metal boxes of an item, as LAYERNAME X1 Y1 X2 Y2
proc item_boxes {item} {
    switch [lindex $item 0] {
        segment {
            lassign $item - layer x1 y1 e1 x2 y2 e2
            set half [expr {[$layer getWidth] / 2}]
            if {$e1 < 0} { set e1 $half }
            if {$e2 < 0} { set e2 $half }
            if {$y1 == $y2} {
                if {$x1 > $x2} { lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2 }
                return [list [list [$layer getName] [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]]
            }
            if {$x1 != $x2} { error "eco1: diagonal segment" }
            if {$y1 > $y2} { lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2 }
            return [list [list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]]
        }
        via {
            lassign $item - via tech x y
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
            return $boxes
        }
        rect {
            lassign $item - layer x y dx1 dy1 dx2 dy2
            return [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

proc group_of {name i} {
    upvar $name parent
    while {$parent($i) != $i} { set i $parent($i) }
    return $i
}

proc overlap {a b} {
    lassign $a l1 ax1 ay1 ax2 ay2
    lassign $b l2 bx1 by1 bx2 by2
    return [expr {$l1 eq $l2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc boxes_touch {first second} {
    foreach a $first {
        foreach b $second {
            if {[overlap $a $b]} { return 1 }
        }
    }
    return 0
}

# Segments cut where a via or another segment's end meets them inside, so
# that a branch can be taken off at its junction. A cut end gets the default
# extension, and the pieces together cover the segment as before.
proc split_segments {items} {
    set anchors {}
    foreach item $items {
        switch [lindex $item 0] {
            segment {
                lassign $item - layer x1 y1 e1 x2 y2 e2
                lappend anchors [list [$layer getName] $x1 $y1] [list [$layer getName] $x2 $y2]
            }
            via {
                lassign $item - via tech x y
                lappend anchors [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
            }
        }
    }
    set result {}
    foreach item $items {
        if {[lindex $item 0] ne "segment"} {
            lappend result $item
            continue
        }
        lassign $item - layer x1 y1 e1 x2 y2 e2
        set horizontal [expr {$y1 == $y2}]
        set start [expr {$horizontal ? $x1 : $y1}]
        set end [expr {$horizontal ? $x2 : $y2}]
        set low [expr {min($start, $end)}]
        set high [expr {max($start, $end)}]
        set cuts {}
        foreach anchor $anchors {
            lassign $anchor name x y
            if {$name ne [$layer getName]} continue
            if {$horizontal && $y == $y1 && $x > $low && $x < $high} { lappend cuts $x }
            if {!$horizontal && $x == $x1 && $y > $low && $y < $high} { lappend cuts $y }
        }
        set cuts [lsort -integer -unique $cuts]
        if {![llength $cuts]} {
            lappend result $item
            continue
        }
        if {$start > $end} { set cuts [lreverse $cuts] }
        set points [list [list $start $e1] {*}[lmap cut $cuts { list $cut -1 }] [list $end $e2]]
        for {set index 0} {$index < [llength $points] - 1} {incr index} {
            lassign [lindex $points $index] a ea
            lassign [lindex $points [expr {$index + 1}]] b eb
            if {$horizontal} {
                lappend result [list segment $layer $a $y1 $ea $b $y1 $eb]
            } else {
                lappend result [list segment $layer $x1 $a $ea $x1 $b $eb]
            }
        }
    }
    return $result
}

# Groups of kept pins that the live items join
proc pin_groups {count boxes_name alive_name pins} {
    upvar $boxes_name boxes $alive_name alive
    set total [expr {$count + [llength $pins]}]
    for {set i 0} {$i < $total} {incr i} { set parent($i) $i }
    set shapes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend shapes [expr {$alive($i) ? $boxes($i) : {}}]
    }
    foreach pin $pins { lappend shapes $pin }
    for {set i 0} {$i < $total} {incr i} {
        if {![llength [lindex $shapes $i]]} continue
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
            if {[group_of parent $i] == [group_of parent $j]} continue
            if {[boxes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
                set parent([group_of parent $i]) [group_of parent $j]
            }
        }
    }
    set roots {}
    for {set i $count} {$i < $total} {incr i} { dict set roots [group_of parent $i] 1 }
    return [dict size $roots]
}

# Routing level of an item, a via by its top layer
proc item_level {item} {
    if {[lindex $item 0] eq "via"} { return [[[lindex $item 1] getTopLayer] getRoutingLevel] }
    return [[lindex $item 1] getRoutingLevel]
}

# Items left once the branches to the freed pins are gone. Vias on a freed
# pin go first; then, working out from them, every item whose removal
# leaves the kept pins as joined as before. Patch rectangles follow the
# item under their anchor.
# Nothing above top_layer is removed, nor a top_layer segment or patch
# under a kept via, so the masks above stay as they were. A cut branch
# therefore leaves its upper part as a dangling stub on the trunk, and the
# kept via keeps the landing that gives it the minimum area.
proc prune_items {items kept_pins freed_pins top_layer} {
    set count [llength $items]
    set level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        set boxes($i) [item_boxes $item]
        set alive($i) [expr {[lindex $item 0] ne "rect"}]
        set fixed($i) [expr {[item_level $item] > $level}]
    }
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $items $i 0] ne "segment" || [item_level [lindex $items $i]] != $level} continue
        for {set j 0} {$j < $count} {incr j} {
            if {$fixed($j) && [lindex $items $j 0] eq "via" && [boxes_touch $boxes($i) $boxes($j)]} { set fixed($i) 1 }
        }
    }
    set baseline [pin_groups $count boxes alive $kept_pins]
    set pending {}
    for {set i 0} {$i < $count} {incr i} {
        if {!$alive($i) || $fixed($i)} continue
        foreach pin $freed_pins {
            if {[boxes_touch $boxes($i) $pin]} {
                set alive($i) 0
                lappend pending $i
                break
            }
        }
    }
    while {[llength $pending]} {
        set removed [lindex $pending 0]
        set pending [lrange $pending 1 end]
        for {set i 0} {$i < $count} {incr i} {
            if {!$alive($i) || $fixed($i) || ![boxes_touch $boxes($i) $boxes($removed)]} continue
            set touches_pin 0
            foreach pin $kept_pins {
                if {[boxes_touch $boxes($i) $pin]} { set touches_pin 1; break }
            }
            if {$touches_pin} continue
            set alive($i) 0
            if {[pin_groups $count boxes alive $kept_pins] > $baseline} {
                set alive($i) 1
            } else {
                lappend pending $i
            }
        }
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        if {[lindex $item 0] eq "rect"} {
            lassign $item - layer x y
            set anchor [list [list [$layer getName] $x $y $x $y]]
            for {set j 0} {$j < $count} {incr j} {
                if {$alive($j) && [lindex $items $j 0] ne "rect" && [boxes_touch $boxes($j) $anchor]} {
                    lappend result $item
                    break
                }
            }
        } elseif {$alive($i)} {
            lappend result $item
        }
    }
    return $result
}

# New wire of a net from its items, one path each
proc write_items {net items} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![llength $items]} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        switch [lindex $item 0] {
            segment {
                lassign $item - layer x1 y1 e1 x2 y2 e2
                $encoder newPath $layer ROUTED
                if {$e1 < 0} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $e1 0 }
                if {$e2 < 0} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $e2 0 }
            }
            via {
                lassign $item - via tech x y
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                if {$tech} { $encoder addTechVia $via } else { $encoder addVia $via }
            }
            rect {
                lassign $item - layer x y dx1 dy1 dx2 dy2
                $encoder newPath $layer ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# Routing-layer shapes of an instance pin
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    if {[$inst getOrient] ni {R0 MX MY R180}} { error "eco1: [$inst getName] is rotated" }
    lassign [$inst getOrigin] ox oy
    set sx [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
    set sy [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
    set group {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set xs [list [expr {$ox + $sx * [$geometry xMin]}] [expr {$ox + $sx * [$geometry xMax]}]]
            set ys [list [expr {$oy + $sy * [$geometry yMin]}] [expr {$oy + $sy * [$geometry yMax]}]]
            lappend group [list [$layer getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    return $group
}
