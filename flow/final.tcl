# ============================================================================
# final.tcl : fill and the final database, DEF and netlist
# ============================================================================

set out $::env(FLOW_DIR)

# The final database comes from the ECO stage, or from the routed one when FINAL_SOURCE says so.
set source 6_eco
if {[info exists ::env(FINAL_SOURCE)]} { set source $::env(FINAL_SOURCE) }
read_db $out/$source.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Gaps beside RVT cells take RVT fill, and beside SLVT cells of the threshold swap SLVT fill, since
# each threshold has its own implant (DPL-0050). The SLVT layouts are in the database only when
# the swap stage used them.
set fillers {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
             DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
             DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_SL] ne "NULL"} {
    lappend fillers DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                    DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v

