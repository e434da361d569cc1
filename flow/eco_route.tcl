# ---------------------------------------------------------------------------
# eco_route.tcl : detailed route of the changed nets alone
# ---------------------------------------------------------------------------

# eco.tcl and eco_local_route.tcl source this file with block and
# changed_nets set. A scratch session, which runs this file again with
# ECO_HELD_WORK set, holds every other net as special wiring and routes the
# changed nets, whose wires are then copied back.

set wire_opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

proc terminal_count { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc wire_shapes { wire } {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

if { ![info exists ::env(ECO_HELD_WORK)] } {

  set held_start [clock milliseconds]
  proc held_time { } {
    return [format %.1f [expr {([clock milliseconds] - $::held_start) / 1000.0}]]
  }

  set micron [$block getDbUnitsPerMicron]
  set reports $::env(REPORTS_DIR)
  set held_work $::env(RESULTS_DIR)/held
  file delete -force $held_work
  file mkdir $held_work

  # --- Changed nets --------------------------------------------------------------
  set changed_set [dict create]
  set routed_nets {}
  set unguided {}
  set missing {}
  foreach name $changed_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      lappend missing $name
      continue
    }
    dict set changed_set $name 1
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [terminal_count $net] < 2 } {
      continue
    }
    lappend routed_nets $name
    if { [llength [$net getGuides]] == 0 } {
      lappend unguided $name
    }
  }
  if { [llength $missing] > 0 } {
    error "ECO: [llength $missing] changed nets are not in the block: [lrange $missing 0 9]"
  }
  if { [llength $unguided] > 0 } {
    error "ECO: [llength $unguided] changed nets have no route guide: [lrange $unguided 0 9]"
  }

  if { [llength $routed_nets] == 0 } {
    puts "ECO held: no changed net has two pins, so nothing is routed"
    return
  }

  # --- Scratch session --------------------------------------------------------------
  # The scratch session reads a copy of the block, so the pin access, guides
  # and wires of the block itself stay as they are.
  #
  # A new cell can be placed with its pin under a held wire, which the router
  # cannot move: a repair_design buffer of run 35 kept one M2 short against a
  # held net through 46 passes. So a route that ends with markers is run once
  # more, with the held nets that those markers name left regular with their
  # wires, and the router may then move them as well.
  set list_file [open $held_work/changed_nets.txt w]
  puts $list_file [join $routed_nets \n]
  close $list_file
  write_db $held_work/eco.odb
  puts "ECO held: [llength $routed_nets] changed nets handed over, [held_time] s"

  set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 4}]
  set released {}
  for {set round 1} {$round <= 2} {incr round} {
    set list_file [open $held_work/released_nets.txt w]
    puts $list_file [join $released \n]
    close $list_file
    file delete $held_work/wires.txt $held_work/route_drc.rpt

    set ::env(ECO_HELD_WORK) $held_work
    set status [catch {
      exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $threads -exit [info script] \
        >& $::env(LOG_DIR)/eco_held_$round.log
    } message]
    unset ::env(ECO_HELD_WORK)

    set log_file [open $::env(LOG_DIR)/eco_held_$round.log r]
    set failure ""
    while { [gets $log_file line] >= 0 } {
      if { [regexp {^ECO held:|DRT-0195|DRT-0199} $line] } {
        puts $line
      } elseif { [regexp {^(Error|\[ERROR)} $line] } {
        set failure $line
      }
    }
    close $log_file
    if { $status == 0 && [file exists $held_work/wires.txt] } {
      break
    }

    # Held nets named in the markers
    set marked {}
    if { $round == 1 && [file exists $held_work/route_drc.rpt] } {
      set report_file [open $held_work/route_drc.rpt r]
      while { [gets $report_file line] >= 0 } {
        if { ![regexp {^\s*srcs:} $line] } {
          continue
        }
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
          set name [string range $source 4 end]
          set net [$block findNet $name]
          if { [string match net:* $source] && $net ne "NULL" && ![$net isSpecial]
               && ![dict exists $changed_set $name] && $name ni $marked } {
            lappend marked $name
          }
        }
      }
      close $report_file
    }
    if { [llength $marked] == 0 } {
      error "ECO: the scratch route failed ($failure), see $::env(LOG_DIR)/eco_held_$round.log"
    }
    set released $marked
    puts "ECO held: round $round left markers on [llength $released] held nets, which the next round\
          routes too: [lrange $released 0 9]"
  }

  # --- Copy the wires back -------------------------------------------------------------
  # Vias that the router made in the scratch session come with their boxes and
  # are made here too if the block has none of that name.
  set tech [[ord::get_db] getTech]
  set wires_file [open $held_work/wires.txt r]
  set copied 0
  set new_vias 0
  set rewired {}
  while { [gets $wires_file line] >= 0 } {
    if { [lindex $line 0] eq "VIA" } {
      lassign $line kind via_name via_boxes
      if { [$block findVia $via_name] eq "NULL" } {
        set via [odb::dbVia_create $block $via_name]
        foreach via_box $via_boxes {
          lassign $via_box layer x1 y1 x2 y2
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        incr new_vias
      }
      continue
    }
    lassign $line name operations
    set net [$block findNet $name]
    if { $net eq "NULL" || !([dict exists $changed_set $name] || $name in $released) } {
      error "ECO: the scratch route returned a wire of $name, which is neither changed nor released"
    }
    if { $name in $released } {
      lappend rewired $name
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]

    # The encoder numbers its junctions afresh, so branches are mapped
    set junctions [dict create]
    foreach operation $operations {
      set arguments [lassign $operation opcode]
      switch $opcode {
        PATH {
          lassign $arguments layer type rule
          if { $rule eq "" } {
            $encoder newPath [$tech findLayer $layer] $type
          } else {
            set layer_rule [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
            $encoder newPath [$tech findLayer $layer] $type $layer_rule
          }
        }
        JUNCTION {
          lassign $arguments junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        POINT {
          lassign $arguments x y junction
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        POINT_EXT {
          lassign $arguments x y extension junction
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        VIA {
          lassign $arguments via junction
          set object [$block findVia $via]
          if { $object eq "NULL" } {
            error "ECO: via $via in the wire of $name is not in the block"
          }
          dict set junctions $junction [$encoder addVia $object]
        }
        TECH_VIA {
          lassign $arguments via junction
          dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
        }
        RECT {
          $encoder addRect {*}$arguments
        }
        ITERM {
          lassign $arguments inst mterm
          $encoder addITerm [[$block findInst $inst] findITerm $mterm]
        }
        BTERM {
          $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
        }
      }
    }
    $encoder end
    incr copied
  }
  close $wires_file

  set open_nets {}
  foreach name $routed_nets {
    if { [[$block findNet $name] getWire] eq "NULL" } {
      lappend open_nets $name
    }
  }
  if { [llength $open_nets] > 0 } {
    error "ECO: [llength $open_nets] changed nets came back without a wire: [lrange $open_nets 0 9]"
  }
  file delete $held_work/eco.odb
  puts "ECO held: wires of $copied nets copied back, [llength $rewired] of them released nets,\
        $new_vias vias made, [held_time] s"
  if { [llength $rewired] > 0 } {
    puts "ECO held: released nets rewired by the router: [lrange $rewired 0 9]"
  }

  # --- Pins of the changed nets ----------------------------------------------------------
  # The router's checker does not see an open net, so every pin of a changed
  # net must be touched by a shape of its new wire on one of the pin's layers.
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set untouched {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    set metal [dict create]
    $path_iterator begin [$net getWire]
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { ![$shape isVia] } {
          dict lappend metal [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict lappend metal [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set touched 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach box [expr {[dict exists $metal [$layer getName]] ? [dict get $metal [$layer getName]] : {}}] {
          lassign $box x1 y1 x2 y2
          if { $x1 <= [$rect xMax] && $x2 >= [$rect xMin] && $y1 <= [$rect yMax] && $y2 >= [$rect yMin] } {
            set touched 1
            break
          }
        }
        if { $touched } {
          break
        }
      }
      if { !$touched } {
        lappend untouched "$name:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $untouched] > 0 } {
    error "ECO: [llength $untouched] pins of changed nets are not touched by their new wires:\
           [lrange $untouched 0 9]"
  }
  puts "ECO held: every pin of the changed nets touched by its new wire"

  # --- Check the new wires --------------------------------------------------------------------
  # The router's checker runs again around every changed net and rewired
  # released net, 1 um beyond its wire, now that every net is regular. Every
  # other wire is the input database's own, so a marker that names none of
  # these nets was there before. A marker between one of them and anything
  # else stops the round. A marker within one net alone is listed but does
  # not stop it: the router leaves 8 nm notches between two via pads of one
  # wire, which its workers do not see and which the stepped route leaves in
  # the same places.
  #
  # Two areas are joined only where their union is no larger than both
  # together, because the checker's memory follows the area (20 GB for the
  # union of two long nets, 40 GB for the whole block).
  foreach name $rewired {
    dict set changed_set $name 1
  }
  set areas {}
  foreach name [concat $routed_nets $rewired] {
    $path_iterator begin [[$block findNet $name] getWire]
    set extent {}
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { $extent ne "" } {
          lassign $extent x1 y1 x2 y2
          set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                        [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
        }
        set extent $box
      }
    }
    lassign $extent x1 y1 x2 y2
    lappend areas [list [expr {$x1 - $micron}] [expr {$y1 - $micron}] \
                        [expr {$x2 + $micron}] [expr {$y2 + $micron}]]
  }
  set merging 1
  while { $merging } {
    set merging 0
    set merged {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set joined 0
      for {set i 0} {$i < [llength $merged]} {incr i} {
        lassign [lindex $merged $i] u1 v1 u2 v2
        set union [expr {(max($x2, $u2) - min($x1, $u1)) * (max($y2, $v2) - min($y1, $v1))}]
        if { $union <= ($x2 - $x1) * ($y2 - $y1) + ($u2 - $u1) * ($v2 - $v1) } {
          lset merged $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
                               [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          set merging 1
          break
        }
      }
      if { !$joined } {
        lappend merged $area
      }
    }
    set areas $merged
  }

  set report $reports/eco_held_drc.rpt
  set report_file [open $report w]
  set new_markers [dict create]
  set own_markers [dict create]
  set old_markers [dict create]
  foreach area $areas {
    drt::check_drc -box $area -output_file $reports/eco_held_check.rpt
    set check_file [open $reports/eco_held_check.rpt r]
    set markers [split [string trim [read $check_file]] \n]
    close $check_file
    puts -nonewline $report_file [join $markers \n]\n
    for {set i 0} {$i < [llength $markers]} {incr i} {
      if { ![string match "violation type:*" [lindex $markers $i]] } {
        continue
      }
      set marker [join [lrange $markers $i [expr {$i + 2}]] " "]
      set sources [lsort -unique [lrange [regexp -all -inline {\S+} [lindex $markers [expr {$i + 1}]]] 1 end]]
      set changed 0
      foreach source $sources {
        if { [string match net:* $source] && [dict exists $changed_set [string range $source 4 end]] } {
          set changed 1
        }
      }
      if { !$changed } {
        dict set old_markers $marker 1
      } elseif { [llength $sources] == 1 } {
        dict set own_markers $marker 1
      } else {
        dict set new_markers $marker 1
      }
    }
  }
  close $report_file
  file delete $reports/eco_held_check.rpt
  if { [dict size $new_markers] > 0 } {
    error "ECO: the router's checker shows [dict size $new_markers] markers between changed nets and\
           others (first: [lindex [dict keys $new_markers] 0]), see $report"
  }
  if { [dict size $own_markers] > 0 } {
    puts "ECO held: [dict size $own_markers] markers within single changed nets\
          (first: [lindex [dict keys $own_markers] 0]), see $report"
  }
  puts "ECO held: router's checker shows no marker on a changed net against others in\
        [llength $areas] areas ([dict size $old_markers] markers of unchanged nets), [held_time] s for the held route"
  return
}

# --- Scratch session: read ----------------------------------------------------------
set held_work $::env(ECO_HELD_WORK)
set scratch_start [clock milliseconds]
proc elapsed { } {
  return [format %.1f [expr {([clock milliseconds] - $::scratch_start) / 1000.0}]]
}
read_db $held_work/eco.odb
set block [ord::get_db_block]
set list_file [open $held_work/changed_nets.txt r]
set changed_set [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed_set $name 1
}
close $list_file
set list_file [open $held_work/released_nets.txt r]
set released_set [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set released_set $name 1
}
close $list_file

# Stored pin access is dropped
# With the stored access points the router stopped on release 1.2's database,
# on an assertion in GuideProcessor::coverPins with -no_pin_access and with
# DRT-0300 without it, where access computed for the changed nets' cells met
# stored access of other cells (run 35). Without them it computes the access
# of the cells on regular nets alone (15 s for 18 nets, 2 min for 88).
set access_count 0
foreach inst [$block getInsts] {
  set access_count [expr {max($access_count, [$inst getPinAccessIdx] + 1)}]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    for {set index 0} {$index < $access_count} {incr index} {
      $master clearPinAccess $index
    }
  }
}
puts "ECO held: copy read, stored pin access dropped at [elapsed] s"

# --- Hold every other net ------------------------------------------------------------
# Each net outside the change becomes special, with every segment, via and
# patch of its wire copied as a special box, so the router takes it as fixed
# and builds workers only around the changed nets.
#
# The boxes are of shape type STRIPE. The router reads a special box of shape
# type NONE as a path with half a width of extension beyond both ends, on top
# of the extension that the box already holds, so each held wire grew by 9 nm
# at both ends on M2 and M3 and met end-of-line rules that it never broke
# (run 35). Any other shape type is read truncated, exactly as the box.
#
# Released nets stay regular with their wires and guides. Nets of one pin
# and nets without a wire become special too, because the router builds a
# worker around any regular net, and the guides of held nets are taken off,
# because the router stops on a guide of a special net (DRT-0218). The path
# iterator leaves out patches (RECT), which are read from the decoder, and
# getRect cannot return its values to Tcl, so the four offsets are read from
# the wire's data words.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
set unrouted {}
set released_shapes [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed_set [$net getName]] } {
    continue
  }
  if { [dict exists $released_set [$net getName]] && [$net getWire] ne "NULL" } {
    dict set released_shapes [$net getName] [wire_shapes [$net getWire]]
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [terminal_count $net] >= 2 } {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }

  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      incr boxes
    }
  }

  $decoder begin $wire
  while { [set opcode [lindex $wire_opcodes [$decoder next]]] ne "END_DECODE" } {
    if { $opcode in {POINT POINT_EXT} } {
      lassign [$decoder getPoint] x y
    } elseif { $opcode eq "RECT" } {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
      incr boxes
    } elseif { $opcode in {SHORT VWIRE} } {
      error "ECO: held net [$net getName] has a $opcode path, which cannot be held"
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if { [llength $unrouted] > 0 } {
  error "ECO: [llength $unrouted] nets outside the change have no wire, so list them as changed:\
         [lrange $unrouted 0 9]"
}
puts "ECO held: $held nets held as $boxes special boxes at [elapsed] s"

# --- Route the changed nets --------------------------------------------------------------
if { [info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# A marker that the router cannot clear against held wires stays through
# every pass, so the route ends after 16 passes instead of the stock 64.
set route_args [list -output_drc $held_work/route_drc.rpt -verbose 1 -droute_end_iter 16]
foreach {option name} {-via_in_pin_bottom_layer VIA_IN_PIN_MIN_LAYER -via_in_pin_top_layer VIA_IN_PIN_MAX_LAYER} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    lappend route_args $option $::env($name)
  }
}
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "ECO held: detailed route ended with $violations violations at [elapsed] s"
if { $violations > 0 } {
  error "ECO: the route of the changed nets left $violations violations, see $held_work/route_drc.rpt"
}

# --- Write the new wires -------------------------------------------------------------
set wires_file [open $held_work/wires.part w]
set wires {}
set vias [dict create]
foreach name [concat [dict keys $changed_set] [dict keys $released_shapes]] {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } {
    continue
  }
  if { [dict exists $released_shapes $name] && [wire_shapes $wire] eq [dict get $released_shapes $name] } {
    continue
  }
  set operations {}
  $decoder begin $wire
  while { [set opcode [lindex $wire_opcodes [$decoder next]]] ne "END_DECODE" } {
    switch $opcode {
      PATH {
        set operation [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        if { [lindex $wire_opcodes [$decoder peek]] eq "RULE" } {
          $decoder next
          lappend operation [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend operations $operation
      }
      JUNCTION {
        lappend operations [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      }
      POINT {
        lappend operations [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend operations [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      VIA {
        lappend operations [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend operations [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      RECT {
        set index [$decoder getJunctionId]
        lappend operations [list RECT {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend operations [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend operations [list BTERM [[$decoder getBTerm] getName]]
      }
      default {
        error "ECO: the wire of $name holds a $opcode path, which cannot be copied"
      }
    }
  }
  foreach operation $operations {
    if { [lindex $operation 0] eq "VIA" } {
      dict set vias [lindex $operation 1] 1
    }
  }
  lappend wires [list $name $operations]
}

# Block vias first, so that the ECO session has them before the wires
foreach name [dict keys $vias] {
  set via_boxes {}
  foreach box [[$block findVia $name] getBoxes] {
    lappend via_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $wires_file [list VIA $name $via_boxes]
}
foreach wire_line $wires {
  puts $wires_file $wire_line
}
close $wires_file
file rename -force $held_work/wires.part $held_work/wires.txt
puts "ECO held: wires of [llength $wires] changed and released nets written at [elapsed] s"
