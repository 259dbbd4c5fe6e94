# Estimated parasitics of a placed level

source [file join [file dirname [info script]] .. scripts load.tcl]

if {[catch {
  read_libraries
  read_db $::env(LAYOUT)
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
} message]} {
  puts "FAIL cannot estimate: reading $::env(LAYOUT): $message"
  exit 1
}
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate: wrote $::env(SPEF) from the placement of $::env(LAYOUT)"
