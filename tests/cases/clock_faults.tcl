# ---------------------------------------------------------------------------
# clock_faults.tcl : copy of a database with a damaged clock tree
# ---------------------------------------------------------------------------

# Three faults: ring_ram_0 is clocked behind the ring-buffer write gate,
# lane 0's x_q[0] is clocked through 40 more buffers, and lane 0's x_q[1]
# loses its clock
read_db $::env(IN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc find_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Macro behind a clock gate
set gate  [find_instance {^u_ring_buffer\.u_write_gate\.u_icg$}]
set macro [find_instance {^u_ring_buffer\.ring_ram_0\.u_macro$}]
[$macro findITerm clk] disconnect
[$macro findITerm clk] connect [[$gate findITerm GCLK] getNet]

# Late register
set flop     [find_instance {^g_lane\[0\]\.u_lane\.x_q\[0\]}]
set clock    [[$flop findITerm CLK] getNet]
set buffer   [$db findMaster BUFx2_ASAP7_75t_L]
lassign [$flop getLocation] x y
[$flop findITerm CLK] disconnect
for {set index 0} {$index < 40} {incr index} {
  set inst [odb::dbInst_create $block $buffer clock_fault_buffer_$index]
  set net  [odb::dbNet_create $block clock_fault_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $clock
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set clock $net
}
[$flop findITerm CLK] connect $clock

# Register without a clock
[[find_instance {^g_lane\[0\]\.u_lane\.x_q\[1\]}] findITerm CLK] disconnect

write_db $::env(OUT_ODB)
