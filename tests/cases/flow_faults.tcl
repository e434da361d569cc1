# ---------------------------------------------------------------------------
# flow_faults.tcl : one planted fault for the flow's own checks
# ---------------------------------------------------------------------------

# Run by openroad with FAULT, FAULT_ODB and the flow's results. Each fault
# must stop the check that the flow runs for it.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    foreach file [glob $libraries/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  unmatched_port {
    set ::env(FDL_SDC_FILE) tests/cases/flow_unmatched_port.sdc
    read_sdc constraints/flow.sdc
    source flow/check_constraints.tcl
  }
  unconstrained_output {
    set ::env(FDL_SDC_FILE) tests/cases/flow_missing_history.sdc
    read_sdc $::env(FDL_SDC_FILE)
    source flow/check_constraints.tcl
  }
  overlapping_macro {
    # coef_ram moved onto ring_ram_2
    foreach inst [$block getInsts] {
      if {[string match *ring_ram_2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set target [$inst getLocation]
      }
    }
    foreach inst [$block getInsts] {
      if {[string match *coef_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
        $inst setPlacementStatus LOCKED
      }
    }
    source flow/check_macros.tcl
  }
  open_supply {
    # One placed cell taken off VDD
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    source flow/check_grid.tcl
  }
  default {
    error "Unknown fault $::env(FAULT)."
  }
}
puts "FAULT NOT CAUGHT: $::env(FAULT)"
