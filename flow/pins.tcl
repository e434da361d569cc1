# ---------------------------------------------------------------------------
# pins.tcl : port pins from the pin order file
# ---------------------------------------------------------------------------

set block     [ord::get_db_block]
set pin_order [file join [file dirname [info script]] pin_order.csv]
set header    port,bus,bit,edge,layer,x_um,y_um,width_um,height_um

set file  [open $pin_order]
set lines [split [read $file] "\n"]
close $file

# ---------------------------------------------------------------------------
# One pin per row
# ---------------------------------------------------------------------------
# A pin's location is its centre, as the file gives it
set placed [dict create]
set number 0
set body   0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {!$body} {
    if {$line ne $header} {
      utl::error FLW 912 "$pin_order line $number: the header is not $header."
    }
    set body 1
    continue
  }

  set fields [split $line ,]
  lassign $fields port bus bit edge layer x y width height
  if {[llength $fields] != 9 || ![string is double -strict $x] || ![string is double -strict $y] ||
      ![string is double -strict $width] || ![string is double -strict $height]} {
    utl::error FLW 910 "$pin_order line $number is not a pin: $line"
  }
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 911 "Port $port not found."
  }
  if {[dict exists $placed $port]} {
    utl::error FLW 913 "Port $port is listed on lines [dict get $placed $port] and $number."
  }

  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $port $number
}

# ---------------------------------------------------------------------------
# Every signal port placed
# ---------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 914 "Port [$bterm getName] has no row in $pin_order."
  }
}
utl::info FLW 915 "[dict size $placed] pins placed from $pin_order."
