# Hand-off parasitics of dharwad_dfr

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set start [clock milliseconds]

# Read the routed layout from its DEF
foreach lef $lef_files { read_lef $lef }
read_def $::env(FINAL_DEF)

# Give the vias the kit's resistance before extracting
# The values come from the platform's own settings, as sign-off takes them. Without them every via
# counts as a short, which moved the worst slack of a mode by up to 5.9 ps against sign-off. The
# settings take their units from a Liberty file.
read_liberty [lindex $slow_lib_files 0]
source $platform_dir/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} { error "views: $layer has no resistance to extract with" }
}

# Extract the signal wires with the kit's rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
puts [format "views: parasitics extracted in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
