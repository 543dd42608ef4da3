# ============================================================================
# shift.sdc : scan shift mode constraints for witten_rpa
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk  -period 10000 [get_ports ahb_clk]

set_clock_uncertainty -setup 75 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and the scan mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Ports by clock
# ----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk ahb_clk}]
set reset_ports [get_ports {core_rst_n ahb_rst_n}]

# Chain 15 is the ahb_clk chain, and the AHB-Lite port stays on its own clock.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                            ahb_hready scan_in[15]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[15]}]
set core_inputs [get_ports {seg_valid seg_data[*] seg_byte_valid[*] seg_first seg_last seg_flow[*]
                            seg_sequence[*] seg_header_length[*] seg_payload_length[*] pw_ready hw_ready
                            scan_en
                            scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                            scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {seg_ready
                             pw_valid pw_data[*] pw_byte_enable[*] pw_address[*] pw_last
                             hw_valid hw_data[*] hw_byte_enable[*] hw_address[*] hw_last
                             scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                             scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_mode]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs

set_load 4  [get_ports {seg_ready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[*]}]
set_load 10 [get_ports {pw_valid pw_data[*] pw_byte_enable[*] pw_address[*] pw_last
                        hw_valid hw_data[*] hw_byte_enable[*] hw_address[*] hw_last}]

# The tester drives and strobes every port 3 ns from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge  [at_mean_arrival ahb_clk]

set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$ahb_edge  -max 3000 $ahb_inputs
set_input_delay  {*}$ahb_edge  -min 0    $ahb_inputs
set_output_delay {*}$ahb_edge  -max 3000 $ahb_outputs
set_output_delay {*}$ahb_edge  -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# scan_mode bypasses both synchronizers, so each reset reaches its domain's registers directly. The
# tester holds both steady during shift. Bounded to one shift period, no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ahb_rst_n]
set_false_path -hold -from [get_ports ahb_rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_clk
# ----------------------------------------------------------------------------

# The tester clocks are independent and no chain crosses between them. With scan_en high every
# register takes its scan input, so no functional crossing is captured during shift: the crossings
# are bounded to one shift period instead of the functional 941 ps, which func mode checks. At
# 941 ps the bridge's address to core_read_data missed by 73 ps in shift mode (run r09 sign-off).
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# The acknowledge level and held read data back to the bridge are bounded alike, without hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
