# ============================================================================
# platform.tcl : ASAP7 libraries, corners and parasitics for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
set nldm     $platform/lib/NLDM

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The cell libraries go first because the first library read sets the units to ps and fF. A
# report may load other corners by setting CORNERS, e.g. "typical TT" for the clock slew limit.
set corners {slow SS fast FF}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}[dict keys $corners]

foreach {corner tag} $corners {
    foreach vt {LVT RVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # SLVT timing is read at every stage, so that the cells of the threshold swap (flow/eco_vt.tcl)
    # are timed wherever its database is read again: without it, paths through them were cut in
    # the final report and the views (run v30). Their layouts join the database only in that stage,
    # and they are barred from repair below.
    foreach lib [list AO_SLVT_${tag}_nldm_211120.lib.gz OA_SLVT_${tag}_nldm_211120.lib.gz \
                     SIMPLE_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
                     SEQ_SLVT_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $nldm/asap7sc7p5t_$lib
    }
}

# The SRAMs have a typical view only, used at every corner. The second corner reads a copy under
# another library name because a library can be read only once.
set sram_copy 0
foreach corner [dict keys $corners] {
    if {$sram_copy} {
        read_liberty -corner $corner $lib_dir/fakeram_256x64_fast.lib
        read_liberty -corner $corner $lib_dir/fakeram7_64x256_fast.lib
    } else {
        read_liberty -corner $corner $nldm/fakeram_256x64.lib
        read_liberty -corner $corner $nldm/fakeram7_64x256.lib
    }
    set sram_copy 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Clock wires are estimated on M5 rather than the platform's average.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform bars the weakest sizes. Scan flops stay free so
# that repair can size them.
# SLVT is left to the threshold swap, which chooses its cells itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SL}
