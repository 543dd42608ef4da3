# ============================================================================
# extract.tcl : extraction of a routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the wire patches of the database that it reads, so a session that
# extracts and then writes its database writes it without them. In recorded run r32 the threshold
# swap did so, and the final database lost every patch: sign-off then found 11,000 corner-spacing
# and 24,000 via-enclosure errors that the route had not left. The swap and any later stage
# therefore read an extraction written here, from a session that writes no database.

set out    $::env(FLOW_DIR)
set source $::env(EXTRACT_SOURCE)

read_db $out/$source.odb
source flow/platform.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$source.spef
puts "extract: $out/$source.spef written from $out/$source.odb"
