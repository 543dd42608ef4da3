# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/2_floorplan.odb
source flow/platform.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Output stage beside the pw_ pins
# ----------------------------------------------------------------------------

# Global placement left a tenth of the output registers and multiplexers west of the staging
# macros, up to 130 um from their pins, and pw_data[3] missed by 83 ps at placement (runs r14 and
# r15). Each pw_ output's cone, back to its registers through nets of at most four loads, is set
# in a row beside its pin, one column per logic level, and held there during global placement.
# Legalization and repair then treat these cells as any other. The pw_ outputs then passed by
# 23.1 ps at placement (r16).
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_east   [[$block getCoreArea] xMax]
set column_step [expr {round(2.5 * $dbu)}]
set held        {}
foreach port [$block getBTerms] {
    if {![string match pw_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set nets [list [$port getNet]]
    for {set level 1} {$level <= 4 && [llength $nets]} {incr level} {
        set inputs {}
        foreach net $nets {
            if {[llength [$net getITerms]] > 5} continue
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} continue
                set cell [$pin getInst]
                if {[$cell getPlacementStatus] eq "FIRM"} continue
                $cell setLocation [expr {$core_east - $level * $column_step}] $pin_y
                $cell setPlacementStatus FIRM
                lappend held $cell
                if {[[$cell getMaster] isSequential]} continue
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
                }
            }
        }
        set nets $inputs
    }
}
puts "output stage: [llength $held] cells held beside the pw_ pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability-driven, because the staging macros' pin channel and the rotators overflowed in global
# routing at plain timing-driven placement (run r06).
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach cell $held { $cell setPlacementStatus PLACED }
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Each data input gets a buffer at its pin. The parser's and the DMA engine's BUFx2 would drive
# the whole input net, and pw_ready spent 116 ps on its own net before reaching its 641 load
# selects (run r09 placement).
buffer_ports -inputs

# Every output port gets a buffer of its own too, so that no port is driven straight from logic
# (ahb_hreadyout, ahb_hresp, irq and scan_out were, in the r09 sign-off).
buffer_ports -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# scan_en and scan_mode are constant in func mode, so repair_design leaves their nets alone. The
# case analysis is lifted for one more pass, so that shift mode gets a buffered scan enable.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/3_place.odb
write_def $out/3_place.def

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report.tcl
report_design_area

# An unconnected supply stops the flow here.
check_power_grid -net VDD -error_file $out/3_place.VDD.rpt
check_power_grid -net VSS -error_file $out/3_place.VSS.rpt
