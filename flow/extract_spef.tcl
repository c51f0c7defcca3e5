# Parasitics of a routed database

# Run in a session of its own, because extract_parasitics rewrites every
# net's wire in the database it reads, and a detailed route in the same
# session then takes those wires for foreign shapes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_spef: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
