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
# The M8 and M9 straps run in pairs through the bump rows and columns, so
# every 16 um bump covers its own rail's pairs. pdngen places a strap's
# centre at its offset.
source [file join [file dirname [info script]] bump_plan.tcl]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# IR drop of run 06 was 8.1% on VDD and 6.0% on VSS, with single 1.6 um
# M8 and M9 straps that met only under the bumps and M7 straps every
# 21.6 um. The pairs below, M8 rows halfway between the bump rows, M7 every
# 5.4 um and wider M5 straps gave 2.1% and 1.8% on the same placement.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# Bump straps, 2 um wide (the deck's widest) and 8 um apart in each pair
set bump_strap  2.0
set pair_offset 4.0
set pitch       [expr {2 * $bump_step}]
foreach layer {M8 M9} start [list $m8_offset $m9_offset] {
  foreach net {VSS VDD} shift {0 1} {
    foreach side {-1 1} {
      set centre [expr {$start + $shift * $bump_step + $side * $pair_offset}]
      if {$centre < $bump_strap / 2} {
        set centre [expr {$centre + $pitch}]
      }
      add_pdn_stripe -grid core -layer $layer -nets $net -width $bump_strap -pitch $pitch -offset $centre
    }
  }
}

# M8 rows halfway between the bump rows, fed by the M9 columns
foreach net {VSS VDD} shift {0.5 1.5} {
  add_pdn_stripe -grid core -layer M8 -nets $net -width $bump_strap -pitch $pitch \
    -offset [expr {$m8_offset + $shift * $bump_step}]
}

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
# Their supply pins are M4 stripes. The core grid's M5 straps pass over them
# every 5.4 um, and the macro grid adds M5 straps every 2.7 um, joined to
# the pins below and to the core grid's M6 above.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.216 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
