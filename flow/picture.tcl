# ---------------------------------------------------------------------------
# picture.tcl : layout outline dump for the placement picture
# ---------------------------------------------------------------------------

# Writes one rectangle a line (class x0 y0 x1 y1, um) for picture.py
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]

proc box {out class box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $class \
               [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

box $out die  [$block getDieArea]
box $out core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]

  # Fill and decap of a routed database would hide the cell regions
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match spare_* [$inst getName]]} {
    set class spare
  } elseif {[$inst isFixed] && [string match SDFH* [$master getName]]} {
    set class slice
  } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    set class flop
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } else {
    set class logic
  }
  box $out $class [$inst getBBox]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        box $out [[$wire getTechLayer] getName] $wire
      }
    }
  }
}
close $out
