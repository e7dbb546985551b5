# Merge-join top extraction of the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

# Extract in a session of its own, since extraction drops the router's patches from the
# database that it reads
read_kit_libs $corner
read_cluster_lib
read_db $build/route.odb
source $kit(SET_RC_TCL)
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $build/route.spef
puts "extract: wrote $build/route.spef"
