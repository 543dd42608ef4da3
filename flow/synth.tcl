# ============================================================================
# synth.tcl : flat synthesis of witten_rpa at the slow corner
# ============================================================================

yosys -import

set top      witten_rpa
set out      $::env(FLOW_DIR)
set lib_dir  $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
set period   941

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set seq_lib     $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set rvt_seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs  [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib]
set macro_libs  [list \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_64x256.lib]

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# The clock_gate wrapper instantiates an RVT ICG cell.
foreach lib [concat [list $seq_lib $rvt_seq_lib] $logic_libs $macro_libs] { read_liberty -lib $lib }

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# FSM recoding is off because the one-hot register would keep the name of the binary one, and
# the register-by-register comparison with the RTL would then pair unlike bits.
synth -top $top -flatten -nofsm -run :fine
opt -fast -full
memory_map
opt -full
techmap

# Flops whose input and reset value are both 1 are kept as in the RTL rather than tied off.
# Because -keepdc also stops like flops from merging, the merge is run once more without it.
opt -fast -purge -keepdc
opt_merge
opt_clean -purge

# Register names stay readable because equivalence is proved register by register.
splitnets
renames -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The library has no flop with a synchronous reset. Left to ABC, the reset gate was folded into
# logic that also reads the flop's own output, so that an unknown start value never cleared in a
# four-state simulation of the netlist (run xp28). The reset is therefore a library AND or OR cell
# right ahead of each such flop, which ABC cannot restructure.
techmap -map flow/reset_last.v
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# ABC builds the adders from plain gates for delay, with no adder map.
setundef -zero
set constr_file $out/1_synth.abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
# The mapping script is yosys's default delay script with an SOP balancing pass (&if -g) and a
# second choice computation ahead of &nf. The default maps every cone only as fast as the
# block's longest one (801 ps, a register_file counter's carry chain), which left the context
# update loop with about 780 ps of logic; balanced first, ABC's longest path is 657 ps and the
# loop keeps its margin for the storage revision. The delay target in the script is the period,
# and the path counts from the folder that synthesis runs in (the base or the storage copy).
# ABC_SCRIPT=default keeps yosys's own script, which the storage revision uses.
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) eq "default"} {
    abc -D $period -constr $constr_file {*}$liberty_args {*}$dont_use_args
} else {
    set abc_script [file normalize flow/abc_delay.script]
    abc -script $abc_script -constr $constr_file {*}$liberty_args {*}$dont_use_args
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/1_synth.check.rpt check -mapped -assert
set stat_args {}
foreach lib [concat [list $seq_lib $rvt_seq_lib] $logic_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $out/1_synth.stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The standard-cell figures leave the macros out, and the buffers are counted apart because
# the floorplan removes them before placement.
set logic_stat [tee -q -s result.string stat {*}$stat_args t:* t:fakeram* %d]
regexp {(\d+)\s+[-0-9.E+]+\s+cells} $logic_stat -> cells
regexp {Chip area for module '\\witten_rpa': ([0-9.]+)} $logic_stat -> area
regexp {^(\d+)} [tee -q -s result.string select -count t:DFF*] -> flops
regexp {^(\d+)} [tee -q -s result.string select -count t:BUF*] -> buffers
regexp {^(\d+)} [tee -q -s result.string select -count t:fakeram*] -> macros

set summary [open $out/1_synth.summary w]
foreach {label value} [list \
        "standard cells"              $cells \
        "of which buffers"            $buffers \
        "flops"                       $flops \
        "standard-cell area (um2)"    [format %.1f $area] \
        "macros"                      $macros] {
    puts $summary [format "%-28s %10s" $label $value]
}
close $summary
