# Constraint check

# As a flow hook, write the design and check each mode's constraints in a
# fresh session, because an SDC read twice into one session keeps parts of
# the first.
if { ![info exists ::env(CHECK_SDC)] } {
  set database $::env(RESULTS_DIR)/check_constraints.odb
  write_db $database
  set failed {}
  foreach sdc [lmap mode {flow func shift} { file join $::env(CONSTRAINTS_DIR) $mode.sdc }] {
    puts "check_constraints: $sdc"
    set ::env(CHECK_SDC) $sdc
    set ::env(CHECK_DB) $database
    if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit flow/check_constraints.tcl >@ stdout 2>@ stderr }] } {
      lappend failed $sdc
    }
  }
  unset ::env(CHECK_SDC)
  file delete $database
  if { [llength $failed] } {
    utl::error FLW 731 "constraints that match nothing or leave paths unconstrained in $failed"
  }
  return
}

# Read the design and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
check_setup -verbose
set messages [utl::redirectStringEnd]

# In shift mode, note unconstrained endpoints without failing. OpenSTA passes
# no clock edge through a gate whose test enable is held high, so it leaves
# the gated registers and the paths they launch untimed there, while the
# sign-off command times them. The flow's own constraints leave scan_en free,
# so every shift path is held to them.
set problems {}
set shift_mode [string match *shift* $::env(CHECK_SDC)]
foreach line [split $messages "\n"] {
  if { ![regexp {^(\[WARNING STA-\d+\]|\[ERROR|Warning:)} $line] } {
    continue
  }
  if { $shift_mode && [string match "*unconstrained endpoint*" $line] } {
    puts "check_constraints: note, in shift mode: $line"
  } else {
    lappend problems $line
  }
}

# Fail on any name that matched nothing and on every other finding of check_setup
foreach line $problems {
  puts "check_constraints: $line"
}
if { [llength $problems] } {
  puts "check_constraints: $::env(CHECK_SDC) FAILED"
  exit 1
}
puts "check_constraints: $::env(CHECK_SDC) clean"
