// ============================================================================
// witten_rpa_tb.sv : self-checking testbench of witten_rpa
// ============================================================================

`timescale 1ns / 1ps

module witten_rpa_tb;

  // ==========================================================================
  // Vector layout
  // ==========================================================================

  localparam int PROGRAM_DEPTH = 16384;
  localparam int SEGMENT_DEPTH = 8192;
  localparam int PAYLOAD_DEPTH = 32768;
  localparam int RECORD_DEPTH  = 16384;
  localparam int CHOICE_DEPTH  = 1024;
  localparam int REQUEST_DEPTH = 4096;

  localparam int LATENCY_LIMIT = 18;
  localparam int CLEAR_CYCLES  = 256;
  localparam int OP_TIMEOUT    = 60000;
  localparam real AHB_PERIOD   = 2.5;

  // Inputs change shortly after the edge, so flops on gated clocks never race them.
  localparam real DRIVE_DELAY  = 0.02;
  localparam real PROBE_DELAY  = 0.03;

  // opcodes
  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_SIZES           = 8'h01;
  localparam logic [7:0] OP_SEGMENT         = 8'h02;
  localparam logic [7:0] OP_WAIT_TAKEN      = 8'h03;
  localparam logic [7:0] OP_DRAIN           = 8'h04;
  localparam logic [7:0] OP_IDLE            = 8'h05;
  localparam logic [7:0] OP_AHB             = 8'h06;
  localparam logic [7:0] OP_POLL            = 8'h07;
  localparam logic [7:0] OP_READY           = 8'h08;
  localparam logic [7:0] OP_RESET_POINTERS  = 8'h09;
  localparam logic [7:0] OP_CORE_RESET      = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET_WAIT = 8'h0B;
  localparam logic [7:0] OP_AHB_RESET       = 8'h0C;
  localparam logic [7:0] OP_AHB_RESET_WAIT  = 8'h0D;
  localparam logic [7:0] OP_IGNORE          = 8'h0E;
  localparam logic [7:0] OP_PENDING         = 8'h0F;
  localparam logic [7:0] OP_IRQ             = 8'h10;
  localparam logic [7:0] OP_SNAPSHOT        = 8'h11;
  localparam logic [7:0] OP_THROUGHPUT      = 8'h12;
  localparam logic [7:0] OP_QUIET           = 8'h13;
  localparam logic [7:0] OP_STALL_LIMIT     = 8'h14;
  localparam logic [7:0] OP_RESET_MET       = 8'h15;

  // access expectations
  localparam int RESPONSE_OKAY      = 0;
  localparam int RESPONSE_ERROR     = 1;
  localparam int RESPONSE_EITHER    = 2;
  localparam int RESPONSE_ABORTABLE = 3;
  localparam int READ_DELTA = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int TRIGGER_NOW    = 0;
  localparam int TRIGGER_BEAT   = 1;
  localparam int TRIGGER_ACCESS = 2;

  localparam int VARIANT_A = 1;
  localparam int VARIANT_B = 2;

  localparam int OWNER_NONE  = 0;
  localparam int OWNER_DUT   = 1;
  localparam int OWNER_OTHER = 2;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_rst_n  = 1'b1;
  real  core_period = 0.941;

  logic         seg_valid          = 1'b0;
  wire          seg_ready;
  logic [511:0] seg_data           = '0;
  logic [63:0]  seg_byte_valid     = '0;
  logic         seg_first          = 1'b0;
  logic         seg_last           = 1'b0;
  logic [11:0]  seg_flow           = '0;
  logic [31:0]  seg_sequence       = '0;
  logic [7:0]   seg_header_length  = '0;
  logic [15:0]  seg_payload_length = '0;

  wire          pw_valid;
  logic         pw_ready = 1'b1;
  wire  [511:0] pw_data;
  wire  [63:0]  pw_byte_enable;
  wire  [63:0]  pw_address;
  wire          pw_last;

  wire          hw_valid;
  logic         hw_ready = 1'b1;
  wire  [255:0] hw_data;
  wire  [31:0]  hw_byte_enable;
  wire  [63:0]  hw_address;
  wire          hw_last;

  logic         master_hsel   = 1'b0;
  logic [11:0]  master_haddr  = '0;
  logic [1:0]   master_htrans = 2'b00;
  logic         master_hwrite = 1'b0;
  logic [2:0]   master_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          irq;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  // The master drives IDLE from the moment HRESETn is asserted.
  assign ahb_hsel   = ahb_rst_n & master_hsel;
  assign ahb_haddr  = master_haddr;
  assign ahb_htrans = ahb_rst_n ? master_htrans : 2'b00;
  assign ahb_hwrite = master_hwrite;
  assign ahb_hsize  = master_hsize;

  witten_rpa dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ahb_clk            (ahb_clk),
    .ahb_rst_n          (ahb_rst_n),
    .seg_valid          (seg_valid),
    .seg_ready          (seg_ready),
    .seg_data           (seg_data),
    .seg_byte_valid     (seg_byte_valid),
    .seg_first          (seg_first),
    .seg_last           (seg_last),
    .seg_flow           (seg_flow),
    .seg_sequence       (seg_sequence),
    .seg_header_length  (seg_header_length),
    .seg_payload_length (seg_payload_length),
    .pw_valid           (pw_valid),
    .pw_ready           (pw_ready),
    .pw_data            (pw_data),
    .pw_byte_enable     (pw_byte_enable),
    .pw_address         (pw_address),
    .pw_last            (pw_last),
    .hw_valid           (hw_valid),
    .hw_ready           (hw_ready),
    .hw_data            (hw_data),
    .hw_byte_enable     (hw_byte_enable),
    .hw_address         (hw_address),
    .hw_last            (hw_last),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  logic [191:0] program_table [PROGRAM_DEPTH];
  logic [159:0] segment_table [SEGMENT_DEPTH];
  logic [127:0] payload_table [PAYLOAD_DEPTH];
  logic [383:0] record_table  [RECORD_DEPTH];

  string test_name = "";
  int    segment_count = 0;
  int    payload_count = 0;
  int    record_count  = 0;
  longint watchdog_cycles = 0;

  longint core_cycle = 0;
  bit     failed = 1'b0;
  bit     ignore_outputs = 1'b0;
  int     program_counter = 0;
  longint op_start_cycle = 0;

  logic [1:0] choice_state [CHOICE_DEPTH];
  logic [31:0] snapshot [1024];

  int payload_pointer = 0;
  int record_pointer  = 0;
  int pending_payload_pointer = 0;
  int pending_record_pointer  = 0;

  // segment driver
  int     segment_queue [$];
  int     drive_segment = -1;
  int     drive_beat    = 0;
  int     drive_beats   = 0;
  int     gap_count     = 0;
  longint first_taken   [SEGMENT_DEPTH];
  bit     first_valid   [SEGMENT_DEPTH];
  bit     last_valid    [SEGMENT_DEPTH];
  int     page_cuts     [SEGMENT_DEPTH];
  int     inner_stalls  [SEGMENT_DEPTH];
  int     cuts_taken;
  int     stalls_taken;
  int     stall_mark    = 0;
  longint beats_taken   = 0;
  realtime first_beat_time = 0;
  realtime last_beat_time  = 0;

  // write streams
  int  payload_mode = READY_HIGH;
  int  record_mode  = READY_HIGH;
  int  payload_low  = 0;
  int  record_low   = 0;
  bit  backpressure_seen = 1'b0;
  int  max_latency = -1;

  // resets
  longint clear_until = 0;
  bit core_reset_armed   = 1'b0;
  bit core_reset_active  = 1'b0;
  bit ahb_reset_armed    = 1'b0;
  bit ahb_reset_active   = 1'b0;
  int core_reset_trigger, core_reset_target, core_reset_position, core_reset_phase;
  int core_reset_length, core_reset_extra, core_reset_release;
  int ahb_reset_trigger, ahb_reset_position, ahb_reset_phase, ahb_reset_length;
  bit ahb_reset_early = 1'b0;
  bit enable_low_known = 1'b0;
  event access_start;

  // accesses met by a core reset
  realtime core_reset_time = 0;
  int met_okay = 0;
  int met_error = 0;
  int met_okay_mark = 0;
  int met_error_mark = 0;

  // AHB requests
  logic [11:0] request_address [REQUEST_DEPTH];
  logic        request_write   [REQUEST_DEPTH];
  logic [2:0]  request_size    [REQUEST_DEPTH];
  logic [31:0] request_wdata   [REQUEST_DEPTH];
  logic        request_hsel    [REQUEST_DEPTH];
  int          request_waits   [REQUEST_DEPTH];
  int          request_op      [REQUEST_DEPTH];
  bit          request_done    [REQUEST_DEPTH];
  bit          request_aborted [REQUEST_DEPTH];
  logic        request_error   [REQUEST_DEPTH];
  logic [31:0] request_rdata   [REQUEST_DEPTH];
  realtime     request_started [REQUEST_DEPTH];
  int          request_queue [$];
  int          requests_issued = 0;
  int          accesses_done = 0;
  int          core_resets = 0;
  int          ahb_resets = 0;

  // ==========================================================================
  // Common functions
  // ==========================================================================

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (op %0d, core cycle %0d, %0t)", reason, program_counter,
               core_cycle, $realtime);
      $finish;
    end
  endtask

  function automatic logic [7:0] segment_byte(input logic [31:0] key, input logic [31:0] index);
    logic [31:0] x;
    x = key * 32'h9E3779B1 + index * 32'h7FEB352D + 32'h01234567;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [63:0] lane_mask(input int count);
    return (count >= 64) ? '1 : ((64'd1 << count) - 64'd1);
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] enables);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) mask[8 * i +: 8] = {8{enables[i]}};
    return mask;
  endfunction

  function automatic logic [31:0] field(input logic [191:0] word, input int number);
    return word[8 + 32 * number +: 32];
  endfunction

  // ==========================================================================
  // Clocks and the first reset
  // ==========================================================================

  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low  = core_period - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : ahb_clock
    #(0.3);
    forever begin
      #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Segment driver
  // ==========================================================================

  task automatic drive_garbage();
    seg_data           <= #(DRIVE_DELAY) {16{$urandom}};
    seg_byte_valid     <= #(DRIVE_DELAY) {$urandom, $urandom};
    seg_first          <= #(DRIVE_DELAY) 1'($urandom);
    seg_last           <= #(DRIVE_DELAY) 1'($urandom);
    seg_flow           <= #(DRIVE_DELAY) 12'($urandom);
    seg_sequence       <= #(DRIVE_DELAY) $urandom;
    seg_header_length  <= #(DRIVE_DELAY) 8'($urandom);
    seg_payload_length <= #(DRIVE_DELAY) 16'($urandom);
  endtask

  task automatic drive_segment_beat(input int index, input int beat);
    logic [159:0] descriptor;
    logic [511:0] data;
    logic [63:0]  valid;
    int lane;
    int count;
    int j;
    descriptor = segment_table[index];
    lane  = int'(descriptor[61:56]);
    count = int'(descriptor[99:80]);
    data  = {16{$urandom}};
    valid = '0;
    for (int i = 0; i < 64; i++) begin
      j = 64 * beat + i - lane;
      if (j >= 0 && j < count) begin
        data[8 * i +: 8] = segment_byte(index, j);
        valid[i] = 1'b1;
      end
    end
    seg_valid      <= #(DRIVE_DELAY) 1'b1;
    seg_data       <= #(DRIVE_DELAY) data;
    seg_byte_valid <= #(DRIVE_DELAY) valid;
    seg_first      <= #(DRIVE_DELAY) (beat == 0);
    seg_last       <= #(DRIVE_DELAY) (beat == drive_beats - 1);
    if (beat == 0) begin
      seg_flow           <= #(DRIVE_DELAY) descriptor[111:100];
      seg_sequence       <= #(DRIVE_DELAY) descriptor[31:0];
      seg_header_length  <= #(DRIVE_DELAY) descriptor[55:48];
      seg_payload_length <= #(DRIVE_DELAY) descriptor[47:32];
    end else begin
      seg_flow           <= #(DRIVE_DELAY) 12'($urandom);
      seg_sequence       <= #(DRIVE_DELAY) $urandom;
      seg_header_length  <= #(DRIVE_DELAY) 8'($urandom);
      seg_payload_length <= #(DRIVE_DELAY) 16'($urandom);
    end
  endtask

  always @(posedge core_clk) begin : segment_driver
    logic [159:0] descriptor;
    bit holding;
    if (!core_rst_n) begin
      segment_queue.delete();
      drive_segment = -1;
      seg_valid <= #(DRIVE_DELAY) 1'b0;
      drive_garbage();
    end else begin
      holding = 1'b0;
      if (seg_valid && seg_ready) begin
        if (beats_taken == 0) first_beat_time = $realtime;
        last_beat_time = $realtime;
        beats_taken++;
        if (drive_beat == 0) begin
          first_taken[drive_segment] = core_cycle;
          first_valid[drive_segment] = 1'b1;
          cuts_taken += page_cuts[drive_segment];
        end
        if (drive_beat == drive_beats - 1) begin
          last_valid[drive_segment] = 1'b1;
          descriptor = segment_table[drive_segment];
          if (!backpressure_seen && descriptor[99:80] == 20'(descriptor[55:48]) + 20'(descriptor[47:32]) &&
              stalls_taken > cuts_taken) begin
            fail($sformatf("seg_ready low %0d cycles inside segments up to %0d, which cross %0d pages",
                           stalls_taken, drive_segment, cuts_taken));
          end
          drive_segment = -1;
        end else begin
          drive_beat++;
          descriptor = segment_table[drive_segment];
          if ($urandom_range(255) < int'(descriptor[119:112])) gap_count = $urandom_range(3, 1);
        end
      end else if (seg_valid) begin
        holding = 1'b1;
        if (drive_beat > 0) begin
          inner_stalls[drive_segment]++;
          stalls_taken++;
        end
      end

      if (!holding) begin
        if (drive_segment < 0 && segment_queue.size() > 0) begin
          drive_segment = segment_queue.pop_front();
          descriptor = segment_table[drive_segment];
          drive_beat  = 0;
          drive_beats = (int'(descriptor[61:56]) + int'(descriptor[99:80]) + 63) / 64;
          gap_count   = int'(descriptor[135:120]);
        end
        if (drive_segment >= 0 && gap_count == 0) begin
          drive_segment_beat(drive_segment, drive_beat);
        end else begin
          if (gap_count > 0) gap_count--;
          seg_valid <= #(DRIVE_DELAY) 1'b0;
          drive_garbage();
        end
      end
    end
  end

  // ==========================================================================
  // Write-stream ready
  // ==========================================================================

  function automatic logic ready_value(input int mode, input int low);
    if (mode == READY_LOW) return 1'b0;
    if (mode == READY_RANDOM) return ($urandom_range(255) >= low);
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin : ready_driver
    if (core_rst_n && (!pw_ready || !hw_ready)) backpressure_seen = 1'b1;
    pw_ready <= #(DRIVE_DELAY) ready_value(payload_mode, payload_low);
    hw_ready <= #(DRIVE_DELAY) ready_value(record_mode, record_low);
    scan_in  <= #(DRIVE_DELAY) 16'($urandom);
  end

  // ==========================================================================
  // Payload write checker
  // ==========================================================================

  function automatic int payload_skip(input int pointer);
    logic [127:0] entry;
    int variant;
    int choice;
    while (pointer < payload_count) begin
      entry   = payload_table[pointer];
      variant = int'(entry[75:74]);
      choice  = int'(entry[95:80]);
      if (variant == 0 || choice_state[choice] == 0 || int'(choice_state[choice]) == variant) break;
      pointer++;
    end
    return pointer;
  endfunction

  function automatic bit payload_match(input int pointer);
    logic [127:0] entry;
    int count;
    entry = payload_table[pointer];
    count = int'(entry[71:64]);
    if (pw_address != entry[63:0]) return 1'b0;
    if (pw_byte_enable != lane_mask(count)) return 1'b0;
    if (pw_last != entry[72]) return 1'b0;
    for (int i = 0; i < count; i++) begin
      if (pw_data[8 * i +: 8] != segment_byte(32'(entry[111:96]), 32'(entry[127:112]) + i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string payload_text(input int pointer);
    logic [127:0] entry;
    entry = payload_table[pointer];
    return $sformatf("expected #%0d address %h enables %0d last %0d segment %0d byte %0d",
                     pointer, entry[63:0], entry[71:64], entry[72], entry[111:96],
                     entry[127:112]);
  endfunction

  logic [63:0]  payload_held_address;
  logic [63:0]  payload_held_enable;
  logic [511:0] payload_held_data;
  logic         payload_held_last;
  bit           payload_holding = 1'b0;
  bit           payload_in_write = 1'b0;
  logic [63:0]  payload_next_address = '0;

  task automatic take_payload();
    int pointer;
    int variant;
    int choice;
    int count;
    logic [127:0] entry;
    string got;

    // write shape
    count = $countones(pw_byte_enable);
    got = $sformatf("address %h enables %h last %0d", pw_address, pw_byte_enable, pw_last);
    if (ignore_outputs) begin
      payload_in_write = !pw_last;
      return;
    end
    if (count == 0 || pw_byte_enable != lane_mask(count)) fail({"payload enables not lanes 0 to n-1: ", got});
    if (!pw_last && count != 64) fail({"payload beat before the last has a partial enable: ", got});
    if (payload_in_write && pw_address != payload_next_address) fail({"payload write not contiguous: ", got});
    if (int'(pw_address[11:0]) + count > 4096) fail({"payload write crosses a 4 KiB page: ", got});
    payload_in_write = !pw_last;
    payload_next_address = pw_address + 64;

    // expected beat
    pointer = payload_skip(payload_pointer);
    if (pointer >= payload_count) fail({"unexpected payload beat: ", got});
    entry   = payload_table[pointer];
    variant = int'(entry[75:74]);
    choice  = int'(entry[95:80]);
    if (variant != 0 && choice_state[choice] == 0) begin
      if (payload_match(pointer)) begin
        choice_state[choice] = 2'(variant);
      end else if (variant == VARIANT_A) begin
        while (pointer < payload_count && int'(payload_table[pointer][75:74]) == VARIANT_A &&
               int'(payload_table[pointer][95:80]) == choice) pointer++;
        if (pointer < payload_count && int'(payload_table[pointer][75:74]) == VARIANT_B &&
            int'(payload_table[pointer][95:80]) == choice && payload_match(pointer)) begin
          choice_state[choice] = 2'(VARIANT_B);
        end else begin
          fail({"payload beat fits neither order: ", got, ", ", payload_text(pointer)});
        end
      end else begin
        fail({"payload beat fits neither order: ", got, ", ", payload_text(pointer)});
      end
    end else if (!payload_match(pointer)) begin
      fail({"payload beat mismatch: ", got, ", ", payload_text(pointer)});
    end
    entry = payload_table[pointer];
    payload_pointer = pointer + 1;

    // latency of the first payload beat of a segment
    if (entry[73] && first_valid[int'(entry[111:96])] && !backpressure_seen) begin
      count = int'(core_cycle - first_taken[int'(entry[111:96])]);
      if (count > max_latency) max_latency = count;
      if (count > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles over %0d for segment %0d", count, LATENCY_LIMIT,
                       entry[111:96]));
      end
    end
  endtask

  always @(posedge core_clk) begin : payload_checker
    if (!core_rst_n) begin
      if (seg_ready || pw_valid || hw_valid) fail("seg_ready, pw_valid or hw_valid high in core reset");
      payload_holding = 1'b0;
      payload_in_write = 1'b0;
    end else begin
      if (core_cycle < clear_until && (seg_ready || pw_valid || hw_valid)) begin
        fail("seg_ready, pw_valid or hw_valid high while the context table clears");
      end
      if (enable_low_known && seg_ready) fail("seg_ready high while CONTROL.ENABLE is 0");
      if (scan_out != '0) fail("scan_out not low in functional mode");
      if (payload_holding) begin
        if (!pw_valid || pw_address != payload_held_address || pw_last != payload_held_last ||
            pw_byte_enable != payload_held_enable ||
            ((pw_data ^ payload_held_data) & byte_mask(payload_held_enable)) != '0) begin
          fail("payload beat changed while pw_ready was low");
        end
      end
      if (pw_valid && pw_ready) take_payload();
      payload_holding      = pw_valid && !pw_ready;
      payload_held_address = pw_address;
      payload_held_enable  = pw_byte_enable;
      payload_held_data    = pw_data;
      payload_held_last    = pw_last;
    end
  end

  // ==========================================================================
  // Header record checker
  // ==========================================================================

  function automatic int record_skip(input int pointer);
    logic [383:0] entry;
    int variant;
    int choice;
    while (pointer < record_count) begin
      entry   = record_table[pointer];
      variant = int'(entry[333:332]);
      choice  = int'(entry[351:336]);
      if (variant == 0 || choice_state[choice] == 0 || int'(choice_state[choice]) == variant) break;
      pointer++;
    end
    return pointer;
  endfunction

  function automatic bit record_match(input int pointer);
    logic [383:0] entry;
    int count;
    entry = record_table[pointer];
    count = int'(entry[327:320]);
    if (hw_address != entry[319:256]) return 1'b0;
    if (hw_byte_enable != 32'(lane_mask(count))) return 1'b0;
    if (hw_last != entry[328]) return 1'b0;
    if (!entry[329]) return hw_data == entry[255:0];
    for (int i = 0; i < count; i++) begin
      if (hw_data[8 * i +: 8] != segment_byte(32'(entry[367:352]), 32'(entry[383:368]) + i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string record_text(input int pointer);
    logic [383:0] entry;
    entry = record_table[pointer];
    if (!entry[329]) begin
      return $sformatf("expected #%0d status line address %h data %h", pointer,
                       entry[319:256], entry[255:0]);
    end
    return $sformatf("expected #%0d header line address %h enables %0d last %0d segment %0d",
                     pointer, entry[319:256], entry[327:320], entry[328], entry[367:352]);
  endfunction

  logic [63:0]  record_held_address;
  logic [31:0]  record_held_enable;
  logic [255:0] record_held_data;
  logic         record_held_last;
  bit           record_holding = 1'b0;

  task automatic take_record();
    int pointer;
    int variant;
    int choice;
    string got;

    got = $sformatf("address %h enables %h last %0d data %h", hw_address, hw_byte_enable,
                    hw_last, hw_data);
    if (ignore_outputs) return;
    pointer = record_skip(record_pointer);
    if (pointer >= record_count) fail({"unexpected record line: ", got});
    variant = int'(record_table[pointer][333:332]);
    choice  = int'(record_table[pointer][351:336]);
    if (variant != 0 && choice_state[choice] == 0) begin
      if (record_match(pointer)) begin
        choice_state[choice] = 2'(variant);
      end else if (variant == VARIANT_A) begin
        while (pointer < record_count && int'(record_table[pointer][333:332]) == VARIANT_A &&
               int'(record_table[pointer][351:336]) == choice) pointer++;
        if (pointer < record_count && int'(record_table[pointer][333:332]) == VARIANT_B &&
            int'(record_table[pointer][351:336]) == choice && record_match(pointer)) begin
          choice_state[choice] = 2'(VARIANT_B);
        end else begin
          fail({"record line fits neither order: ", got, ", ", record_text(pointer)});
        end
      end else begin
        fail({"record line fits neither order: ", got, ", ", record_text(pointer)});
      end
    end else if (!record_match(pointer)) begin
      fail({"record line mismatch: ", got, ", ", record_text(pointer)});
    end
    record_pointer = pointer + 1;
  endtask

  always @(posedge core_clk) begin : record_checker
    if (!core_rst_n) begin
      record_holding = 1'b0;
    end else begin
      if (record_holding) begin
        if (!hw_valid || hw_address != record_held_address || hw_last != record_held_last ||
            hw_byte_enable != record_held_enable ||
            ((hw_data ^ record_held_data) & 256'(byte_mask({32'h0, record_held_enable}))) != '0) begin
          fail("record line changed while hw_ready was low");
        end
      end
      if (hw_valid && hw_ready) take_record();
      record_holding      = hw_valid && !hw_ready;
      record_held_address = hw_address;
      record_held_enable  = hw_byte_enable;
      record_held_data    = hw_data;
      record_held_last    = hw_last;
    end
  end

  // ==========================================================================
  // AHB master and protocol checks
  // ==========================================================================

  int   address_request = -1;
  int   data_request    = -1;
  int   data_owner      = OWNER_NONE;
  int   bus_owner       = OWNER_NONE;
  logic other_ready     = 1'b1;
  int   other_count     = 0;
  bit   error_first     = 1'b0;
  realtime error_time   = 0;

  assign ahb_hready = (bus_owner == OWNER_DUT) ? ahb_hreadyout :
                      (bus_owner == OWNER_OTHER) ? other_ready : 1'b1;

  task automatic check_access(input int id);
    logic [191:0] op;
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] expected_a;
    logic [31:0] expected_b;
    logic [31:0] mask;
    int response;
    int mode;
    int choice;
    string kind;
    string text;

    op         = program_table[request_op[id]];
    control    = field(op, 0);
    expected_a = field(op, 1);
    expected_b = field(op, 2);
    mask       = field(op, 3);
    choice     = int'(op[191:168]);
    response   = int'(control[17:16]);
    mode       = int'(control[19:18]);
    kind = request_write[id] ? "write" : "read";
    text = $sformatf("%s of %h size %0d", kind, request_address[id], request_size[id]);

    if (request_aborted[id]) begin
      if (response != RESPONSE_ABORTABLE) fail({"access ended by AHB reset: ", text});
      return;
    end
    case (response)
      RESPONSE_OKAY, RESPONSE_ABORTABLE: begin
        if (request_error[id]) fail({"ERROR response to ", text});
      end
      RESPONSE_ERROR: begin
        if (!request_error[id]) fail({"OKAY response to malformed or refused ", text});
      end
      RESPONSE_EITHER: begin
      end
    endcase
    if (request_write[id] || request_error[id]) return;

    // read data, exact or one of two orders
    value = request_rdata[id];
    if (mode == READ_DELTA) value = value - snapshot[request_address[id][11:2]];
    if (choice == 0) begin
      if ((value & mask) != (expected_a & mask)) begin
        fail($sformatf("%s returned %h, expected %h (mask %h)", text, value, expected_a, mask));
      end
    end else if (choice_state[choice] == 0) begin
      if ((value & mask) == (expected_a & mask)) choice_state[choice] = 2'(VARIANT_A);
      else if ((value & mask) == (expected_b & mask)) choice_state[choice] = 2'(VARIANT_B);
      else fail($sformatf("%s returned %h, expected %h or %h", text, value, expected_a, expected_b));
    end else begin
      if (choice_state[choice] == 2'(VARIANT_B)) expected_a = expected_b;
      if ((value & mask) != (expected_a & mask)) begin
        fail($sformatf("%s returned %h, expected %h after order %0d", text, value, expected_a,
                       choice_state[choice]));
      end
    end
  endtask

  task automatic finish_request(input int id, input bit aborted);
    request_aborted[id] = aborted;
    request_done[id]    = 1'b1;
    accesses_done++;
    if (!aborted && request_hsel[id] && request_write[id] && request_address[id] == 12'h004 &&
        request_size[id] == 3'd2 && !request_error[id]) begin
      enable_low_known = !request_wdata[id][0];
    end
    if (!aborted && request_hsel[id] && core_reset_time > request_started[id]) check_reset_met(id);
    if (request_op[id] >= 0 && request_hsel[id]) check_access(id);
  endtask

  // An access that was in its data phase when core_rst_n fell may end OKAY, or ERROR once the
  // reset is released. An ERROR that began before the reset and malformed accesses, which the
  // AHB side answers alone, are left out.
  task automatic check_reset_met(input int id);
    logic [31:0] control;
    string kind;
    if (!request_error[id]) begin
      met_okay++;
      return;
    end
    met_error++;
    if (request_op[id] >= 0) begin
      control = field(program_table[request_op[id]], 0);
      if (int'(control[17:16]) == RESPONSE_ERROR) return;
    end
    kind = request_write[id] ? "write" : "read";
    if (!core_rst_n && error_time > core_reset_time) begin
      fail($sformatf("ERROR in core reset to the %s of %h, which was waiting when the reset started",
                     kind, request_address[id]));
    end
  endtask

  always @(posedge ahb_clk) begin : ahb_master
    logic bus_ready;
    bus_ready = (data_owner == OWNER_DUT) ? ahb_hreadyout :
                (data_owner == OWNER_OTHER) ? other_ready : 1'b1;
    if (!ahb_rst_n) begin
      if (!ahb_hreadyout || ahb_hresp || irq) fail("hreadyout low, hresp or irq high in AHB reset");
      if (address_request >= 0) finish_request(address_request, 1'b1);
      if (data_request >= 0) finish_request(data_request, 1'b1);
      address_request = -1;
      data_request    = -1;
      data_owner      = OWNER_NONE;
      error_first     = 1'b0;
      bus_owner      <= #(DRIVE_DELAY) OWNER_NONE;
      other_ready    <= #(DRIVE_DELAY) 1'b1;
      master_hsel    <= #(DRIVE_DELAY) 1'b0;
      master_htrans  <= #(DRIVE_DELAY) 2'b00;
    end else begin

      // response protocol
      if (data_owner != OWNER_DUT) begin
        if (!ahb_hreadyout || ahb_hresp) fail("hreadyout low or hresp high outside a data phase");
      end else if (ahb_hresp && !ahb_hreadyout) begin
        if (error_first) fail("ERROR response longer than two cycles");
        error_first = 1'b1;
        error_time  = $realtime;
      end else if (ahb_hresp) begin
        if (!error_first) fail("ERROR response without its first cycle");
      end else if (error_first) begin
        fail("ERROR response without its second cycle");
      end

      if (bus_ready) begin
        if (data_request >= 0) begin
          request_error[data_request] = (data_owner == OWNER_DUT) ? ahb_hresp : 1'b0;
          request_rdata[data_request] = ahb_hrdata;
          finish_request(data_request, 1'b0);
        end
        error_first = 1'b0;

        // address phase becomes data phase
        data_request = address_request;
        if (data_request >= 0) begin
          request_started[data_request] = $realtime;
          data_owner  = request_hsel[data_request] ? OWNER_DUT : OWNER_OTHER;
          ahb_hwdata <= #(DRIVE_DELAY) request_wdata[data_request];
          if (data_owner == OWNER_OTHER) begin
            other_count  = request_waits[data_request];
            other_ready <= #(DRIVE_DELAY) (other_count == 0);
          end
        end else begin
          data_owner  = OWNER_NONE;
          ahb_hwdata <= #(DRIVE_DELAY) $urandom;
        end
        bus_owner <= #(DRIVE_DELAY) data_owner;

        // next address phase
        if (request_queue.size() > 0) begin
          address_request = request_queue.pop_front();
          master_hsel   <= #(DRIVE_DELAY) request_hsel[address_request];
          master_haddr  <= #(DRIVE_DELAY) request_address[address_request];
          master_hwrite <= #(DRIVE_DELAY) request_write[address_request];
          master_hsize  <= #(DRIVE_DELAY) request_size[address_request];
          master_htrans <= #(DRIVE_DELAY) 2'b10;
          if (request_hsel[address_request]) begin
            if (request_address[address_request] == 12'h004 && request_write[address_request]) begin
              enable_low_known = 1'b0;
            end
            -> access_start;
          end
        end else begin
          address_request = -1;
          master_hsel   <= #(DRIVE_DELAY) 1'($urandom);
          master_haddr  <= #(DRIVE_DELAY) 12'($urandom);
          master_hwrite <= #(DRIVE_DELAY) 1'($urandom);
          master_hsize  <= #(DRIVE_DELAY) 3'($urandom);
          master_htrans <= #(DRIVE_DELAY) 2'b00;
        end
      end else if (data_owner == OWNER_OTHER) begin
        other_count--;
        other_ready <= #(DRIVE_DELAY) (other_count <= 0);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets fall shortly after time 0, so asynchronous resets see an edge.
  initial begin : core_reset_control
    #(0.1);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n  = 1'b1;
    clear_until = core_cycle + CLEAR_CYCLES;
    forever begin
      wait (core_reset_armed);
      core_reset_active = 1'b1;
      if (core_reset_trigger == TRIGGER_BEAT) begin
        do begin
          @(posedge core_clk);
          #(PROBE_DELAY);
        end while (!(seg_valid && drive_segment == core_reset_target &&
                     drive_beat == core_reset_position));
        repeat (core_reset_extra) begin
          @(posedge core_clk);
          #(PROBE_DELAY);
        end
        #(core_period * core_reset_phase / 256.0 - PROBE_DELAY);
      end else if (core_reset_trigger == TRIGGER_ACCESS) begin
        @(access_start);
        repeat (core_reset_position) @(posedge ahb_clk);
        #(AHB_PERIOD * core_reset_phase / 256.0);
      end else begin
        @(posedge core_clk);
        #(core_period * core_reset_phase / 256.0);
      end

      // assertion
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      core_resets++;
      enable_low_known = 1'b0;
      payload_pointer = pending_payload_pointer;
      record_pointer  = pending_record_pointer;
      #(0.001);
      if (seg_ready || pw_valid || hw_valid) fail("seg_ready, pw_valid or hw_valid high after core reset assertion");
      core_reset_armed = 1'b0;

      // release
      repeat (core_reset_length) @(posedge core_clk);
      #(core_period * core_reset_release / 256.0);
      core_rst_n  = 1'b1;
      clear_until = core_cycle + CLEAR_CYCLES;
      core_reset_active = 1'b0;
    end
  end

  initial begin : ahb_reset_control
    #(0.1);
    ahb_rst_n = 1'b0;
    repeat (10) @(posedge ahb_clk);
    #(AHB_PERIOD * 0.3);
    ahb_rst_n = 1'b1;
    forever begin
      wait (ahb_reset_armed);
      ahb_reset_active = 1'b1;
      if (ahb_reset_trigger == TRIGGER_ACCESS) begin
        @(access_start);
        repeat (ahb_reset_position) @(posedge ahb_clk);
      end else begin
        @(posedge ahb_clk);
      end
      #(AHB_PERIOD * ahb_reset_phase / 256.0);
      ahb_rst_n = 1'b0;
      ahb_resets++;
      ahb_reset_armed = 1'b0;
      #(0.001);
      if (!ahb_hreadyout || ahb_hresp || irq) fail("hreadyout low, hresp or irq high after AHB reset assertion");
      repeat (ahb_reset_length) @(posedge ahb_clk);
      #(AHB_PERIOD * ahb_reset_phase / 256.0);

      // An early master drives its first address phase with the release, so the first edge
      // after it samples that phase while the bridge's synchronizer still holds it in reset.
      // The phase must come after the master's own drive of the last reset edge (DRIVE_DELAY),
      // which would otherwise put IDLE back on the bus.
      if (ahb_reset_early && request_queue.size() == 0) begin
        fail("no access queued for the release of ahb_rst_n");
      end else if (ahb_reset_early) begin
        address_request = request_queue.pop_front();
        master_hsel     = request_hsel[address_request];
        master_haddr    = request_address[address_request];
        master_hwrite   = request_write[address_request];
        master_hsize    = request_size[address_request];
        master_htrans   = 2'b10;
        if (request_address[address_request] == 12'h004 && request_write[address_request]) begin
          enable_low_known = 1'b0;
        end
      end
      ahb_reset_early = 1'b0;
      ahb_rst_n = 1'b1;
      ahb_reset_active = 1'b0;
    end
  end

  // irq comes from a bridge register, and the bridge leaves reset on the third
  // ahb_clk edge after the release (two synchronizer stages, then the clear).
  always @(posedge ahb_rst_n) begin : irq_after_release
    repeat (2) begin
      @(posedge ahb_clk);
      #(PROBE_DELAY);
      if (irq) fail("irq high before the AHB reset synchronizer released the bridge");
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task automatic access(input logic [11:0] address, input bit write, input logic [2:0] size,
                        input logic [31:0] wdata, input bit hsel, input int waits,
                        input int op, output int id);
    id = requests_issued % REQUEST_DEPTH;
    requests_issued++;
    request_address[id] = address;
    request_write[id]   = write;
    request_size[id]    = size;
    request_wdata[id]   = wdata;
    request_hsel[id]    = hsel;
    request_waits[id]   = waits;
    request_op[id]      = op;
    request_done[id]    = 1'b0;
    request_aborted[id] = 1'b0;
    request_error[id]   = 1'b0;
    request_queue.push_back(id);
  endtask

  task automatic await_access(input int id);
    while (!request_done[id]) @(posedge ahb_clk);
  endtask

  task automatic register_read(input logic [11:0] address, output bit error,
                               output logic [31:0] value);
    int id;
    access(address, 1'b0, 3'd2, 32'h0, 1'b1, 0, -1, id);
    await_access(id);
    error = request_error[id] || request_aborted[id];
    value = request_rdata[id];
  endtask

  function automatic bit drained(input int payload_target, input int record_target,
                                 input bit outputs_only);
    return payload_skip(payload_pointer) >= payload_target &&
           record_skip(record_pointer) >= record_target &&
           (outputs_only || (segment_queue.size() == 0 && drive_segment < 0));
  endfunction

  task automatic run_op(input logic [191:0] op);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] value;
    bit error;
    int id;
    int reads;
    a = field(op, 0);
    b = field(op, 1);
    c = field(op, 2);
    d = field(op, 3);
    e = field(op, 4);
    case (op[7:0])
      OP_SEGMENT: begin
        segment_queue.push_back(int'(a));
      end
      OP_WAIT_TAKEN: begin
        while (!(b[0] ? first_valid[a] : last_valid[a])) @(posedge core_clk);
      end
      OP_DRAIN: begin
        while (!drained(int'(a), int'(b), c[0])) @(posedge core_clk);
      end
      OP_IDLE: begin
        repeat (int'(a)) @(posedge core_clk);
      end
      OP_AHB: begin
        access(a[11:0], a[12], a[15:13], b, !a[21], int'(a[31:24]), program_counter, id);
        if (!a[20]) await_access(id);
      end
      OP_POLL: begin
        reads = 0;
        forever begin
          register_read(a[11:0], error, value);
          if (a[12] && !error && (value & d) != (b & d)) begin
            fail($sformatf("first OKAY read of %h returned %h, expected %h", a[11:0], value, b));
          end
          if (!error && (a[12] || (value & d) == (b & d))) break;
          reads++;
          if (reads > int'(c)) fail($sformatf("poll of %h gave up after %0d reads", a[11:0], reads));
        end
      end
      OP_READY: begin
        payload_mode = int'(a);
        record_mode  = int'(b);
        payload_low  = int'(c);
        record_low   = int'(d);
      end
      OP_RESET_POINTERS: begin
        pending_payload_pointer = int'(a);
        pending_record_pointer  = int'(b);
      end
      OP_CORE_RESET: begin
        core_reset_trigger  = int'(a);
        core_reset_target   = int'(b);
        core_reset_position = int'(c);
        core_reset_phase    = int'(d);
        core_reset_length   = int'(e);
        core_reset_extra    = int'(op[175:168]);
        core_reset_release  = int'(op[183:176]);
        core_reset_armed    = 1'b1;
        core_reset_active   = 1'b1;
      end
      OP_CORE_RESET_WAIT: begin
        if (a == 0) wait (!core_rst_n);
        else wait (!core_reset_active);
      end
      OP_AHB_RESET: begin
        ahb_reset_trigger  = int'(a);
        ahb_reset_position = int'(c);
        ahb_reset_phase    = int'(d);
        ahb_reset_length   = int'(e);
        ahb_reset_early    = b[0];
        ahb_reset_armed    = 1'b1;
        ahb_reset_active   = 1'b1;
      end
      OP_AHB_RESET_WAIT: begin
        if (a[0]) wait (!ahb_rst_n);
        else wait (!ahb_reset_active);
      end
      OP_IGNORE: begin
        ignore_outputs = a[0];
      end
      OP_PENDING: begin
        if (first_valid[a]) fail($sformatf("segment %0d was taken while it had to wait", a));
      end
      OP_IRQ: begin
        repeat (10) @(posedge ahb_clk);
        repeat (4) begin
          @(posedge ahb_clk);
          if (irq !== a[0]) fail($sformatf("irq is %0d, expected %0d", irq, a[0]));
        end
      end
      OP_SNAPSHOT: begin
        register_read(a[11:0], error, value);
        if (error) fail($sformatf("ERROR response to the read of %h", a[11:0]));
        snapshot[a[11:2]] = value;
      end
      OP_THROUGHPUT: begin
        if (beats_taken < 2) fail("no segment beats for the throughput figure");
        if (!failed) begin
          $display("FIGURE throughput_gbps %0.1f",
                   512.0 * beats_taken / (last_beat_time - first_beat_time));
        end
      end
      OP_QUIET: begin
        reads = 0;
        while (reads < int'(a)) begin
          @(posedge core_clk);
          reads = (pw_valid || hw_valid) ? 0 : reads + 1;
        end
      end
      OP_STALL_LIMIT: begin
        if (a[0] && !backpressure_seen && stalls_taken - stall_mark > int'(b)) begin
          fail($sformatf("seg_ready low %0d cycles inside segments whose page boundaries allow %0d",
                         stalls_taken - stall_mark, b));
        end
        stall_mark = stalls_taken;
      end
      OP_RESET_MET: begin
        if (met_okay - met_okay_mark < int'(a) || met_error - met_error_mark < int'(b)) begin
          fail($sformatf("core resets met %0d accesses that ended OKAY and %0d that ended ERROR, fewer than %0d and %0d",
                         met_okay - met_okay_mark, met_error - met_error_mark, a, b));
        end
        met_okay_mark  = met_okay;
        met_error_mark = met_error;
      end
      default: begin
        fail($sformatf("unknown opcode %h", op[7:0]));
      end
    endcase
  endtask

  initial begin : sequencer
    string folder;
    logic [191:0] op;
    int orders [2];

    // vectors
    for (int i = 0; i < CHOICE_DEPTH; i++) choice_state[i] = 2'b00;
    for (int i = 0; i < SEGMENT_DEPTH; i++) begin
      first_valid[i]  = 1'b0;
      last_valid[i]   = 1'b0;
      page_cuts[i]    = 0;
      inner_stalls[i] = 0;
    end
    program_table[0] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", folder)) folder = "tb/vectors";
    $readmemh({folder, "/", test_name, ".program.hex"}, program_table);
    if (program_table[0][7:0] != OP_SIZES) fail({"no vectors for test ", test_name});
    segment_count   = int'(field(program_table[0], 0));
    payload_count   = int'(field(program_table[0], 1));
    record_count    = int'(field(program_table[0], 2));
    watchdog_cycles = longint'(field(program_table[0], 3));
    if (segment_count > 0) $readmemh({folder, "/", test_name, ".segments.hex"}, segment_table);
    if (payload_count > 0) $readmemh({folder, "/", test_name, ".payload.hex"}, payload_table);
    if (record_count > 0) $readmemh({folder, "/", test_name, ".records.hex"}, record_table);

    // The stream may stall once inside a segment per page boundary taken so far.
    cuts_taken   = 0;
    stalls_taken = 0;
    for (int i = 0; i + 1 < payload_count; i++) begin
      if (payload_table[i][72] && !payload_table[i + 1][73] &&
          payload_table[i][111:96] == payload_table[i + 1][111:96]) begin
        page_cuts[int'(payload_table[i][111:96])]++;
      end
    end
    $display("test %s: %0d segments, %0d payload beats, %0d record lines, core_clk %0.3f ns",
             test_name, segment_count, payload_count, record_count, core_period);

    wait (!core_rst_n);
    wait (core_rst_n && ahb_rst_n);
    program_counter = 1;
    forever begin
      op = program_table[program_counter];
      op_start_cycle = core_cycle;
      if (op[7:0] == OP_END) break;
      run_op(op);
      program_counter++;
    end

    // closing checks
    if (!drained(payload_count, record_count, 1'b0)) begin
      fail($sformatf("outputs missing at the end: payload %0d of %0d, records %0d of %0d",
                     payload_skip(payload_pointer), payload_count,
                     record_skip(record_pointer), record_count));
    end
    if (request_queue.size() > 0 || address_request >= 0 || data_request >= 0) fail("AHB access left open");

    // A failure reported in this time step by another process must stay the last line.
    #(PROBE_DELAY);
    if (!failed) begin
      orders[0] = 0;
      orders[1] = 0;
      for (int i = 0; i < CHOICE_DEPTH; i++) begin
        if (choice_state[i] != 0) orders[choice_state[i] - 1]++;
      end
      if (!backpressure_seen && max_latency >= 0) $display("FIGURE latency_cycles %0d", max_latency);
      $display("checked %0d segment beats, %0d payload beats, %0d record lines, %0d accesses in %0d cycles",
               beats_taken, payload_pointer, record_pointer, accesses_done, core_cycle);
      $display("%0d core resets, %0d AHB resets, free orders resolved %0d first and %0d second",
               core_resets, ahb_resets, orders[0], orders[1]);
      if (met_okay + met_error > 0) begin
        $display("accesses met by a core reset ended %0d OKAY and %0d ERROR", met_okay, met_error);
      end
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin : watchdog
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) fail("watchdog: run too long");
    if (program_counter > 0 && core_cycle - op_start_cycle > OP_TIMEOUT) begin
      fail($sformatf("watchdog: op %0d (code %h) stalled", program_counter,
                     program_table[program_counter][7:0]));
    end
  end

endmodule
