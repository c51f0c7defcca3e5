# Static drop of the power grid at the workload's power

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRID_DB)
read_sdc $::env(GRID_SDC)

# Rebuild the grid from a trial grid script, when one is given
if { [info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne "" } {
  pdngen -ripup
  source $::env(GRID_PDN)
  pdngen
}

# Before placement, keep only the memories and the taps. Tie cells and the
# rest stand at the core's corner until global placement moves them.
if { [info exists ::env(GRID_FLOORPLAN)] && $::env(GRID_FLOORPLAN) eq "1" } {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

# Use the kit's sheet and cut resistances, in ohms a square or a cut, which
# sign-off also uses. The platform leaves M8 and M9 without any.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Take the layers named in GRID_IDEAL_LAYERS as ideal, to split the drop by layer
if { [info exists ::env(GRID_IDEAL_LAYERS)] } {
  foreach layer $::env(GRID_IDEAL_LAYERS) {
    [$tech findLayer $layer] setResistance 1e-6
  }
}

# Take each memory's Liberty power from the clock alone, as the workload
# runs it at every cycle, and switch off the default data activity, which
# would give each memory 0.27 W. The memories then get the specification's
# added power, and the standard cells their share of the workload's power,
# spread by area over the placed cells, or over the taps before placement.
set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set cells {}
set cells_area 0.0
set added_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set added [expr {[string match fakeregfile* [$master getName]] ? $::env(GRID_ADDED_1R1W_MW) : $::env(GRID_ADDED_SINGLE_MW)}]
    psm::set_inst_power $inst $scene [expr {$added * 1e-3}]
    set added_total [expr {$added_total + $added}]
  } elseif { [$inst isPlaced] } {
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    lappend cells [list $inst $area]
    set cells_area [expr {$cells_area + $area}]
  }
}
foreach cell $cells {
  lassign $cell inst area
  psm::set_inst_power $inst $scene [expr {$::env(GRID_CELLS_MW) * 1e-3 * $area / $cells_area}]
}
report_power -scene $scene
puts [format "grid_drop: memories' added power %.1f mW, cells %.1f mW over %d instances" $added_total $::env(GRID_CELLS_MW) [llength $cells]]

# Solve each net from its M9 pins, and hold the worst drop to the budget
set out $::env(GRID_OUT)
file mkdir $out
set budget $::env(GRID_BUDGET_PCT)
set failed 0
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt \
    -enable_em -em_outfile $out/$net.current.csv

  set worst 0.0
  set worst_line ""
  set voltages [open $out/$net.voltage.csv]
  gets $voltages
  while { [gets $voltages line] >= 0 } {
    set drop [expr {abs([lindex [split $line ,] end] - $supply)}]
    if { $drop > $worst } {
      set worst $drop
      set worst_line $line
    }
  }
  close $voltages
  set percent [expr {100.0 * $worst / 0.7}]
  puts [format "grid_drop: %s worst %.2f mV, %.2f%% of 0.7 V (budget %.1f%%), at %s" $net [expr {1e3 * $worst}] $percent $budget $worst_line]
  if { $worst_line eq "" || $percent > $budget } {
    set failed 1
  }
}
if { $failed } {
  utl::error FLW 781 "grid_drop: the static drop is over its budget or was not read"
}
