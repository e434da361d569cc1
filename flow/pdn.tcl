# ---------------------------------------------------------------------------
# pdn.tcl : supply grid from M1 rails to the M9 bump straps
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump plan
# ---------------------------------------------------------------------------
# Each rail has bumps on a 50 um square grid, the two rails offset by 25 um
# in both directions. The M8 and M9 straps run through the bump rows and
# columns, so every bump sits on a crossing of its own rail's straps. The
# pattern is centred on the core.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_w  [expr {[ord::dbu_to_microns [$core xMax]] - $core_x0}]
set core_h  [expr {[ord::dbu_to_microns [$core yMax]] - $core_y0}]

set bump_step   25.0
set strap_width 1.6
set columns     [expr {int(($core_w - $strap_width) / $bump_step)}]
set rows        [expr {int(($core_h - $strap_width) / $bump_step)}]
set m9_offset   [expr {($core_w - $columns * $bump_step - $strap_width) / 2}]
set m8_offset   [expr {($core_h - $rows * $bump_step - $strap_width) / 2}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$bump_step - $strap_width}] \
  -pitch [expr {2 * $bump_step}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_step - $strap_width}] \
  -pitch [expr {2 * $bump_step}] -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, where the DRC deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------
# Their supply pins are M4 stripes, joined to the core grid's M5 straps,
# which pass over them
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64}
add_pdn_connect -grid sram -layers {M4 M5}
