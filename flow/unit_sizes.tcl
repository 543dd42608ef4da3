# ============================================================================
# unit_sizes.tcl : cell count of each unit, hierarchy kept
# ============================================================================

# Flat synthesis renames every cell after the top's wires, so the size of a unit is taken from a
# second synthesis that keeps the hierarchy. It maps as synth.tcl does, and its total is within
# about 0.5% of the flat netlist's.
yosys -import

set top      witten_rpa
set out      $::env(UNIT_DIR)
set lib_dir  $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
set period   941

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set seq_lib    $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib]
set other_libs [list \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_64x256.lib]

set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} { lappend dont_use_args -dont_use $pattern }

foreach lib [concat [list $seq_lib] $logic_libs $other_libs] { read_liberty -lib $lib }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top
synth -top $top -nofsm -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge -keepdc
opt_merge
opt_clean -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constr_file $out/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc -D $period -constr $constr_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

write_json $out/units.json
