# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid, M7 groups
# ============================================================================

set out      $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $out/1_synth.v
link_design witten_rpa
source flow/platform.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core side for 44% utilization with scan: 10,038 um2 synthesized plus 1,272 um2 for the SDFH
# swap, over 0.44, plus 22,249 um2 of macros and halos gives 47,954 um2, rounded up to whole rows.
set core_side 219.24
set margin    2.16

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_side}]
set core_y1 [expr {$margin + $core_side}]
set die     [expr {$core_side + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die $die] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Synthesis buffers are sized again by repair_design after placement.
remove_buffers
source flow/scan_swap.tcl

# The top level keeps one third of the M7 tracks over the die free of block metal: six full-height
# groups of 195 tracks, 1,170 of the 3,493, each centred on the track nearest an odd twelfth of
# the die width. A group's edges lie half a pitch outside its outer tracks.
set m7_track_pitch  0.064
set m7_track_offset 0.016
set group_tracks    195
set groups {}
for {set index 0} {$index < 6} {incr index} {
    set centre [expr {(2 * $index + 1) * $die / 12.0}]
    set middle [expr {round(($centre - $m7_track_offset) / $m7_track_pitch)}]
    set first  [expr {$middle - ($group_tracks - 1) / 2}]
    set last   [expr {$first + $group_tracks - 1}]
    lappend groups [list [expr {$m7_track_offset + ($first - 0.5) * $m7_track_pitch}] \
                         [expr {$m7_track_offset + ($last + 0.5) * $m7_track_pitch}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks   {}
set payload {}
set header  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend banks $inst
    } elseif {$master eq "fakeram7_64x256" && [string match *header* [$inst getName]]} {
        lappend header $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend payload $inst
    }
}
if {[llength $banks] != 16 || [llength $payload] != 4 || [llength $header] != 1} {
    error "expected 16 context banks, 4 payload and 1 header staging macro, found\
           [llength $banks], [llength $payload] and [llength $header]"
}
proc by_name {insts} {
    set named [lmap inst $insts { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}
set banks   [by_name $banks]
set payload [by_name $payload]

# Two macros face each other across their pin channel. The left one is mirrored so that both pin
# edges, which are on the left in R0, face the channel.
proc place_pair {left right x y channel orient_left orient_right} {
    set width [expr {[[$left getMaster] getWidth] / double([[$left getBlock] getDbUnitsPerMicron])}]
    place_macro -macro_name [$left getName]  -location [list $x $y] -orientation $orient_left
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] \
        -orientation $orient_right
}

# Context banks, two rows of four facing pairs along the north and south edges. Read data
# pins are at the R0 bottom, so the south row is flipped to bring them toward the core.
set bank_width   16.72
set bank_height  42.0
set bank_channel 7.0
set bank_gap     2.0
set pair_step    [expr {2 * $bank_width + $bank_channel + $bank_gap}]

# place_macro moves a macro by up to one M4 pitch to put its pins on tracks, so the north row
# stands that much below the core edge.
set snap 0.048
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_x0 + $pair * $pair_step}]
    place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
        $x [expr {$core_y1 - $bank_height - $snap}] $bank_channel MY R0
    place_pair [lindex $banks [expr {2 * $pair + 8}]] [lindex $banks [expr {2 * $pair + 9}]] \
        $x $core_y0 $bank_channel R180 MX
}
set bank_row_x1 [expr {$core_x0 + 4 * $pair_step - $bank_gap}]

# Header staging macro at the east end of the north row, pins toward the core
set staging_width  33.25
set staging_height 46.8
set header_y0 [expr {$core_y1 - $staging_height - $snap}]
place_macro -macro_name [[lindex $header 0] getName] \
    -location [list [expr {$core_x1 - $staging_width}] $header_y0] -orientation R0

# Payload staging macros, two facing pairs near the east edge. Read data pins face the gap
# between the pairs, and all four macros' 2,080 signal pins open into that one channel. At 10.5 um
# its mouths overflowed in global routing (run r06), so it is 20 um wide. The strip toward the
# edge holds the output stage: two output registers, the spare and the multiplexer of each pw_
# bit, about 1,900 flops. At 16 um it held less than half of them beside the macros, and the rest
# were placed up to 130 um from their pins, west of the macros (run r14). At 22.5 um the strip
# beside the macros takes about four times the output stage of the pins along it, and the pairs
# stay in the east half of the core.
set payload_channel 20.0
set payload_gap     2.4
set output_strip    22.5
set payload_width   [expr {2 * $staging_width + $payload_channel}]
set payload_height  [expr {2 * $staging_height + $payload_gap}]
set payload_x0 [expr {$core_x1 - $output_strip - $payload_width}]
set payload_y0 [expr {($core_y0 + $bank_height + $header_y0 - $payload_height) / 2.0}]
place_pair [lindex $payload 0] [lindex $payload 1] $payload_x0 $payload_y0 $payload_channel R180 MX
place_pair [lindex $payload 2] [lindex $payload 3] \
    $payload_x0 [expr {$payload_y0 + $staging_height + $payload_gap}] $payload_channel MY R0

foreach inst [concat $banks $payload $header] { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# Pin channels between facing macros would trap logic among the pin escapes. Soft blockages
# keep global placement out and still let repair put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_x0 + $pair * $pair_step + $bank_width}]
    soft_blockage $x [expr {$core_y1 - $bank_height}] [expr {$x + $bank_channel}] $core_y1
    soft_blockage $x $core_y0 [expr {$x + $bank_channel}] [expr {$core_y0 + $bank_height}]
}
soft_blockage $bank_row_x1 $header_y0 [expr {$core_x1 - $staging_width}] $core_y1
soft_blockage [expr {$payload_x0 + $staging_width}] $payload_y0 \
    [expr {$payload_x0 + $staging_width + $payload_channel}] [expr {$payload_y0 + $payload_height}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Byte lanes in order, lane 0 first, each lane's data bits followed by its byte valid.
proc lanes {data valid count} {
    set names {}
    for {set lane 0} {$lane < $count} {incr lane} {
        for {set bit 0} {$bit < 8} {incr bit} { lappend names "$data\[[expr {8 * $lane + $bit}]\]" }
        lappend names "$valid\[$lane\]"
    }
    return $names
}
proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set seg_pins [concat [lanes seg_data seg_byte_valid 64] seg_valid seg_ready seg_first seg_last \
    [bus seg_flow 12] [bus seg_sequence 32] [bus seg_header_length 8] [bus seg_payload_length 16]]
set pw_pins  [concat [lanes pw_data pw_byte_enable 64] pw_valid pw_ready pw_last [bus pw_address 64]]
set hw_pins  [concat [lanes hw_data hw_byte_enable 32] hw_valid hw_ready hw_last [bus hw_address 64]]
set north_pins [concat [bus scan_in 16] scan_en core_clk core_rst_n scan_mode [bus scan_out 16]]
set south_pins [concat ahb_clk ahb_rst_n ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp irq \
    [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 12] [bus ahb_hwdata 32] [bus ahb_hrdata 32]]

# Pins are spread evenly over a span of an edge, in list order. West and east pins alternate
# between M4 and M6, north and south pins are on M5, and every pin sits on a track of its layer.
suppress_message PPL 70
proc place_edge {names side from to} {
    set die    [ord::get_die_area]
    set count  [llength $names]
    set step   [expr {($to - $from) / double($count)}]
    set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$from + ($i + 0.5) * $step}]
        if {$side in {west east}} {
            set layer [lindex {M4 M6} [expr {$i % 2}]]
        } else {
            set layer M5
        }
        lassign [dict get $tracks $layer] offset pitch
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
        switch $side {
            west  { set location [list [lindex $die 0] $along]; set size [list 0.4 $width] }
            east  { set location [list [lindex $die 2] $along]; set size [list 0.4 $width] }
            south { set location [list $along [lindex $die 1]]; set size [list $width 0.4] }
            north { set location [list $along [lindex $die 3]]; set size [list $width 0.4] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
    }
}

# West edge between the bank rows, east edge below the header macro, north edge centred over the
# core, south edge east of the bank row.
set core_mid [expr {($core_x0 + $core_x1) / 2.0}]
set hw_y1    [expr {$header_y0 - $halo}]
set hw_y0    [expr {$hw_y1 - 26.0}]

place_edge $seg_pins   west  [expr {$core_y0 + $bank_height + $halo}] [expr {$core_y1 - $bank_height - $halo}]
place_edge $pw_pins    east  [expr {$core_y0 + 8.0}] [expr {$hw_y0 - 1.0}]
place_edge $hw_pins    east  $hw_y0 $hw_y1
place_edge $north_pins north [expr {$core_mid - 20.0}] [expr {$core_mid + 20.0}]
place_edge $south_pins south [expr {$bank_row_x1 + $halo}] [expr {$core_x1 - 1.0}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the block's supply pins, fed from above on a 40 um pitch per rail. M8 and M9 are
# thin (0.4 ohm a square) and no wider than 2 um by the deck, so each net takes a 2 um strap every
# 10 um. With one 1.6 um strap every 20 um the path from the bumps through M9 and M8 took 1.9% of
# the supply on VSS, against its 1% share; 4 um per net in 20 um took 0.96% (run r10 IR).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.0 -offset 3.5

# The M9 straps are placed for the bumps: a 16 um pad over the core centre, and every 40 um from
# it, covers two whole VDD straps, and a VSS pad 20 um off covers two whole VSS straps.
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 10.0 -offset 3.12

# M7 straps in VDD and VSS pairs 0.5 um apart: one 0.5 um beside every group edge, one in the
# middle of each gap between groups and one at each core edge, so that no cell is more than about
# 7.3 um of M6 from an M7 strap of each rail. Pairs of the grid's usual 4.9 um spacing left 10 um
# under each group (r10 floorplan check).
set pair_width [expr {2 * 0.544 + 0.5}]
set pairs [list [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5 - $pair_width}]]
set previous ""
foreach group $groups {
    lassign $group x0 x1
    lappend pairs [expr {$x0 - 0.5 - $pair_width}]
    if {$previous ne ""} { lappend pairs [expr {($previous + $x0 - $pair_width) / 2.0}] }
    lappend pairs [expr {$x1 + 0.5}]
    set previous $x1
}
foreach x $pairs {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 \
        -offset [expr {$x - $core_x0}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins are M4 bars, reached by M5 straps over each macro.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# M7 groups
# ----------------------------------------------------------------------------

set m7 [$tech findLayer M7]
foreach group $groups {
    lassign $group x0 x1
    odb::dbObstruction_create $block $m7 \
        [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die * $dbu)}]
}

write_db $out/2_floorplan.odb
