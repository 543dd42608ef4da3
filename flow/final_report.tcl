# ============================================================================
# final_report.tcl : extraction and timing of the final database
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/6_final.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Extraction and timing at both corners
# ----------------------------------------------------------------------------

# The extraction is read back per corner. Without read_spef the timing below ran with no wire
# parasitics at all and read +1.5 ps where the global route had read -208.0 ps (run r16c).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

source flow/report.tcl
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
