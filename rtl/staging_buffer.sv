// ============================================================================
// staging_buffer.sv : payload output register and staging macros
// ============================================================================

module staging_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  // aligner beats
  input  logic         beat0_valid,
  input  logic [511:0] beat0_data,
  input  logic         beat1_valid,
  input  logic [511:0] beat1_data,
  input  logic         aligner_active,

  // write descriptors
  input  logic         write_valid,
  input  logic [63:0]  write_address,
  input  logic [5:0]   write_last_beat,
  input  logic [5:0]   write_last_lane,
  output logic         staging_ready,

  // segments in flight
  input  logic         ingress_busy,
  input  logic         queue_busy,
  input  logic         aligner_busy,
  input  logic         header_busy,
  output logic         segment_in_flight,

  // payload write stream
  input  logic         pw_ready,
  output logic         staging_valid,
  output logic [511:0] pw_data,
  output logic [63:0]  pw_byte_enable,
  output logic [63:0]  pw_address,
  output logic         pw_last
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  enable;
    logic [63:0]  address;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [63:0] address;
    logic [5:0]  last_beat;
    logic [5:0]  last_lane;
  } write_t;

  // ==========================================================================
  // Write descriptor FIFO
  // ==========================================================================

  logic [3:0] write_head_pointer_q;
  logic [3:0] write_tail_pointer_q;
  logic [4:0] write_count_q;
  logic       write_available_q;
  logic       write_single_q;
  write_t     write_entry [16];
  write_t     write_head_q;

  logic       write_pop;
  logic       write_available;
  write_t     write_head;
  write_t     write_arriving;
  logic [4:0] write_count_next;
  logic [3:0] write_next_pointer;

  assign write_available          = write_available_q;
  assign write_head               = write_head_q;
  assign write_arriving.address   = write_address;
  assign write_arriving.last_beat = write_last_beat;
  assign write_arriving.last_lane = write_last_lane;
  assign write_count_next         = write_count_q + {4'd0, write_valid} - {4'd0, write_pop};
  assign write_next_pointer       = write_head_pointer_q + 4'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_head_pointer_q <= 4'd0;
      write_tail_pointer_q <= 4'd0;
      write_count_q        <= 5'd0;
      write_available_q    <= 1'b0;
      write_single_q       <= 1'b0;
    end else begin
      if (write_valid) begin
        write_tail_pointer_q <= write_tail_pointer_q + 4'd1;
      end
      if (write_pop) begin
        write_head_pointer_q <= write_next_pointer;
      end
      write_count_q <= write_count_next;

      // The count's zero and one tests are registered, because write_pop
      // arrives late and the tests sat behind it on the head load.
      write_available_q <= write_valid | (write_count_q > 5'd1) | (write_single_q & ~write_pop);
      if (write_valid & ~write_pop) begin
        write_single_q <= ~write_available_q;
      end else if (write_pop & ~write_valid) begin
        write_single_q <= write_count_q == 5'd2;
      end
    end
  end

  // The head is kept in a register of its own, so that the byte enables
  // start from flops rather than from a 16-way read. The entry under the
  // head pointer is then never read again.
  always_ff @(posedge clock) begin
    if (~write_available_q | (write_pop & write_single_q)) begin
      write_head_q <= write_arriving;
    end else if (write_pop) begin
      write_head_q <= write_entry[write_next_pointer];
    end
  end

  // The entry under the tail pointer is loaded in every cycle, whether or
  // not a descriptor arrives, so that its clock gate is enabled from the
  // pointer alone. Every live entry lies between the head and the tail, so
  // the load never lands on one.
  for (genvar entry = 0; entry < 16; entry++) begin : g_write_entry
    logic   entry_clock;
    write_t entry_q;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (write_tail_pointer_q == 4'(entry)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_arriving;
    end

    assign write_entry[entry] = entry_q;
  end

  // ==========================================================================
  // Write tracker
  // ==========================================================================

  logic        current_valid_q;
  logic [63:0] current_address_q;
  logic [5:0]  current_left_q;
  logic        current_zero_q;
  logic        current_one_q;
  logic [5:0]  current_lane_q;

  logic        current_continues;
  logic [63:0] current_address_next;
  logic        ready_one;
  logic        ready_two;
  logic [1:0]  push_count;

  assign current_continues = ~current_zero_q;
  assign ready_one    = current_valid_q;
  assign ready_two    = current_valid_q & (current_continues | write_available);

  assign current_address_next = {current_address_q[63:12], current_address_q[11:6] + 6'd1,
                                 current_address_q[5:0]};

  // sidebands of the next two beats
  logic        sideband0_last;
  logic        sideband1_last;
  logic [5:0]  sideband1_lane;
  logic [63:0] sideband1_address;
  logic [63:0] sideband0_enable;
  logic [63:0] sideband1_enable;

  assign sideband0_last    = ~current_continues;
  assign sideband1_last    = current_continues ? current_one_q : (write_head.last_beat == 6'd0);
  assign sideband1_lane    = current_continues ? current_lane_q : write_head.last_lane;
  assign sideband1_address = current_continues ? current_address_next : write_head.address;

  // byte enables
  assign sideband0_enable = sideband0_last ? {64{1'b1}} >> ~current_lane_q : {64{1'b1}};
  assign sideband1_enable = sideband1_last ? {64{1'b1}} >> ~sideband1_lane : {64{1'b1}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_valid_q <= 1'b0;
    end else begin
      case (push_count)
        2'd0:    current_valid_q <= current_valid_q | write_available;
        2'd1:    current_valid_q <= current_continues | write_available;
        default: current_valid_q <= (~current_zero_q & ~current_one_q)
                                  | (current_one_q & write_available)
                                  | (current_zero_q & write_head.last_beat != 6'd0);
      endcase
    end
  end

  always_comb begin
    write_pop = 1'b0;
    case (push_count)
      2'd0:    write_pop = ~current_valid_q & write_available;
      2'd1:    write_pop = ~current_continues & write_available;
      default: write_pop = (current_zero_q | current_one_q) & write_available;
    endcase
  end

  // The beats-left count keeps its zero and one tests in flags of their
  // own, loaded with it, so the push decision starts from flops.
  always_ff @(posedge clock) begin
    if (write_pop & (push_count == 2'd2) & ~current_continues) begin
      current_address_q <= {write_head.address[63:12], write_head.address[11:6] + 6'd1,
                            write_head.address[5:0]};
      current_left_q    <= write_head.last_beat - 6'd1;
      current_zero_q    <= write_head.last_beat == 6'd1;
      current_one_q     <= write_head.last_beat == 6'd2;
      current_lane_q    <= write_head.last_lane;
    end else if (write_pop) begin
      current_address_q <= write_head.address;
      current_left_q    <= write_head.last_beat;
      current_zero_q    <= write_head.last_beat == 6'd0;
      current_one_q     <= write_head.last_beat == 6'd1;
      current_lane_q    <= write_head.last_lane;
    end else if (push_count == 2'd1) begin
      current_address_q <= current_address_next;
      current_left_q    <= current_left_q - 6'd1;
      current_zero_q    <= current_one_q;
      current_one_q     <= current_left_q == 6'd2;
    end else if (push_count == 2'd2) begin
      current_address_q <= {current_address_q[63:12], current_address_q[11:6] + 6'd2,
                            current_address_q[5:0]};
      current_left_q    <= current_left_q - 6'd2;
      current_zero_q    <= current_left_q == 6'd2;
      current_one_q     <= current_left_q == 6'd3;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Two output registers drive the pw_ outputs through a multiplexer, with a
  // spare register behind them. pw_ready reaches only the output select and
  // the two valid flags. A register emptied by a transfer is refilled in the
  // next cycle from its cleared valid flag, so no load, gate enable or data
  // select waits for pw_ready. Upstream counts the held beats from flops alone.
  //
  // The select is kept in nine identical copies. Copy g drives lanes 8g to
  // 8g+7, whose pins stand together on the east edge, and the last copy drives
  // the address and last flag. A copy that reached the enables of every lane
  // spanned the whole edge and missed the output budget after global routing.
  localparam int LANE_GROUPS   = 8;
  localparam int GROUP_LANES   = 64 / LANE_GROUPS;
  localparam int SELECT_COPIES = LANE_GROUPS + 1;

  logic [1:0]               slot_valid_q;
  logic [SELECT_COPIES-1:0] out_select_q;
  logic                     fill_select_q;
  logic                     spare_valid_q;
  beat_t                    slot_q [2];
  beat_t                    spare_q;

  logic [1:0]               held_count;
  logic [1:0]               held_count_q;
  logic [2:0]               offered_count;
  logic [1:0]               slot_valid_next;
  logic                     spare_valid_next;
  logic                     pop;
  logic [1:0]               slot_load;
  beat_t                    out_beat;
  beat_t                    fill_first;
  beat_t                    push0;
  beat_t                    push1;

  // The held count is kept in a register of its own. Summed from the three
  // valid flags, it added an adder ahead of cut_through and the push count,
  // whose decision reaches the write descriptor head and the output registers.
  assign held_count    = held_count_q;
  assign offered_count = {1'b0, held_count} + {1'b0, push_count};
  assign staging_valid = slot_valid_q[out_select_q[0]];
  assign pop           = staging_valid & pw_ready;

  // fill order: spare, then push0, then push1
  assign fill_first = spare_valid_q ? spare_q : push0;

  // Both registers are free only when the stage is empty, so the second
  // fill comes from push1 alone.
  for (genvar slot = 0; slot < 2; slot++) begin : g_out_slot
    logic  slot_clock;
    beat_t entry_q;

    assign slot_load[slot] = ~slot_valid_q[slot]
                           & ((fill_select_q == 1'(slot)) ? spare_valid_q | (push_count != 2'd0)
                                                          : push_count[1]);

    // An empty register loads in every cycle and counts only once its valid
    // flag is set, so its gate opens on the registered empty flag. Gated by
    // the load itself, the enable came through the whole push logic and
    // missed by 133 ps after the clock tree.
    clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (~slot_valid_q[slot]),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry_q <= (fill_select_q == 1'(slot)) ? fill_first : push1;
    end

    assign slot_q[slot] = entry_q;
  end

  // The spare takes the beat left over once both registers are full. Upstream
  // never offers more than three beats, so one spare is enough.
  logic spare_clock;

  // A beat is left over only while the stage holds one or two beats, and the
  // spare holds a beat that must be kept only when the stage holds three, so
  // its gate opens on the registered count. A beat loaded while not needed
  // counts only with the spare's valid flag.
  clock_gate u_spare_gate (
    .clock       (clock),
    .enable      ((held_count == 2'd1) | (held_count == 2'd2)),
    .test_enable (test_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_q <= (held_count == 2'd1) ? push1 : push0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_valid_q  <= 2'b00;
      out_select_q  <= '0;
      fill_select_q <= 1'b0;
      spare_valid_q <= 1'b0;
      held_count_q  <= 2'd0;
    end else begin
      slot_valid_q  <= slot_valid_next;
      out_select_q  <= out_select_q ^ {SELECT_COPIES{pop}};
      fill_select_q <= fill_select_q ^ slot_load[0] ^ slot_load[1];
      spare_valid_q <= spare_valid_next;
      held_count_q  <= {1'b0, slot_valid_next[0]} + {1'b0, slot_valid_next[1]} + {1'b0, spare_valid_next};
    end
  end

  assign slot_valid_next[0] = slot_load[0] | (slot_valid_q[0] & ~(pop & ~out_select_q[0]));
  assign slot_valid_next[1] = slot_load[1] | (slot_valid_q[1] & ~(pop & out_select_q[0]));
  assign spare_valid_next   = offered_count == 3'd3;

  // output multiplexer
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_out_group
    localparam int BYTE_LOW = group * GROUP_LANES;
    localparam int BIT_LOW  = 8 * BYTE_LOW;

    assign out_beat.data[BIT_LOW +: 8 * GROUP_LANES] = out_select_q[group]
                                                     ? slot_q[1].data[BIT_LOW +: 8 * GROUP_LANES]
                                                     : slot_q[0].data[BIT_LOW +: 8 * GROUP_LANES];
    assign out_beat.enable[BYTE_LOW +: GROUP_LANES]  = out_select_q[group]
                                                     ? slot_q[1].enable[BYTE_LOW +: GROUP_LANES]
                                                     : slot_q[0].enable[BYTE_LOW +: GROUP_LANES];
  end

  assign out_beat.address = out_select_q[LANE_GROUPS] ? slot_q[1].address : slot_q[0].address;
  assign out_beat.last    = out_select_q[LANE_GROUPS] ? slot_q[1].last : slot_q[0].last;

  assign pw_data        = out_beat.data;
  assign pw_byte_enable = out_beat.enable;
  assign pw_address     = out_beat.address;
  // The beat flops have no reset, so the last flag is qualified by valid to
  // keep a control output known after reset.
  assign pw_last        = out_beat.last & staging_valid;

  // ==========================================================================
  // Staging macros
  // ==========================================================================

  // One entry is two consecutive output beats across the four macros.
  logic         stored_q;
  logic         pair_valid_q;
  logic [511:0] pair_data_q;
  logic [5:0]   entry_write_pointer_q;
  logic [5:0]   entry_read_pointer_q;
  logic [6:0]   entry_count_q;
  logic [63:0]  entry_paired_q;
  logic         read_pending_q;
  logic         read_paired_q;

  logic [1:0]    incoming_count;
  logic          cut_through;
  logic          capture;
  logic [1:0]    store_count;
  logic [1:0]    available;
  logic          lone_write;
  logic          entry_write;
  logic          read_issue;
  logic          pair_valid_next;
  logic [6:0]    entry_count_next;
  logic [511:0]  entry_first;
  logic [511:0]  entry_second;
  logic [1023:0] read_data;

  assign incoming_count = {1'b0, beat0_valid} + {1'b0, beat1_valid};

  // cut-through while the macros hold nothing
  assign cut_through = ~stored_q & (incoming_count != 2'd0)
                     & ({1'b0, held_count} + {1'b0, incoming_count} <= 3'd3)
                     & (beat1_valid ? ready_two : ready_one);

  // Read data is taken only in the cycle after a read, and only when the
  // output stage has room for it even without a pop; otherwise the entry is
  // read again later.
  assign capture = read_pending_q
                 & (read_paired_q ? (held_count <= 2'd1) & ready_two
                                  : (held_count <= 2'd2) & ready_one);

  always_comb begin
    if (cut_through) begin
      push_count = incoming_count;
    end else if (capture) begin
      push_count = read_paired_q ? 2'd2 : 2'd1;
    end else begin
      push_count = 2'd0;
    end
  end

  // The data select is the registered stored flag rather than cut_through.
  // A beat is pushed only by a cut-through, which needs the macros empty, or
  // by a capture, which follows a read of a stored entry, so the two agree
  // whenever a beat is pushed. Selected by cut_through, the 1,024 data muxes
  // waited for the held count and the ready flags and missed by 296 ps at
  // global routing.
  assign push0.data    = stored_q ? read_data[511:0] : beat0_data;
  assign push0.enable  = sideband0_enable;
  assign push0.address = current_address_q;
  assign push0.last    = sideband0_last;
  assign push1.data    = stored_q ? read_data[1023:512] : beat1_data;
  assign push1.enable  = sideband1_enable;
  assign push1.address = sideband1_address;
  assign push1.last    = sideband1_last;

  // pairing
  assign store_count     = cut_through ? 2'd0 : incoming_count;
  assign available       = {1'b0, pair_valid_q} + store_count;
  assign lone_write      = pair_valid_q & (store_count == 2'd0) & ~aligner_active;
  assign entry_write     = available[1] | lone_write;
  assign entry_first     = pair_valid_q ? pair_data_q : beat0_data;
  assign entry_second    = pair_valid_q ? beat0_data : beat1_data;
  assign pair_valid_next = (available == 2'd3) | ((available == 2'd1) & ~lone_write);

  assign read_issue = ~entry_write & ~read_pending_q & (entry_count_q != 7'd0)
                    & (held_count <= 2'd2);

  assign entry_count_next = entry_count_q + {6'd0, entry_write} - {6'd0, capture};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stored_q              <= 1'b0;
      pair_valid_q          <= 1'b0;
      entry_write_pointer_q <= 6'd0;
      entry_read_pointer_q  <= 6'd0;
      entry_count_q         <= 7'd0;
      read_pending_q        <= 1'b0;
    end else begin
      stored_q       <= (entry_count_next != 7'd0) | pair_valid_next;
      pair_valid_q   <= pair_valid_next;
      entry_count_q  <= entry_count_next;
      read_pending_q <= read_issue;
      if (entry_write) begin
        entry_write_pointer_q <= entry_write_pointer_q + 6'd1;
      end
      if (capture) begin
        entry_read_pointer_q <= entry_read_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (entry_write) begin
      entry_paired_q[entry_write_pointer_q] <= available[1];
    end
    if (read_issue) begin
      read_paired_q <= entry_paired_q[entry_read_pointer_q];
    end
  end

  logic pair_clock;

  clock_gate u_pair_gate (
    .clock       (clock),
    .enable      ((store_count != 2'd0) & ((available == 2'd3) | ~pair_valid_q)),
    .test_enable (test_enable),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_data_q <= (available == 2'd3) ? beat1_data : beat0_data;
  end

  logic [5:0]    macro_address;
  logic [1023:0] macro_write_data;

  assign macro_address    = entry_write ? entry_write_pointer_q : entry_read_pointer_q;
  assign macro_write_data = {entry_second, entry_first};

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_64x256 u_sram (
      .clock        (clock),
      .chip_enable  (entry_write | read_issue),
      .write_enable (entry_write),
      .address      (macro_address),
      .write_data   (macro_write_data[256*macro +: 256]),
      .read_data    (read_data[256*macro +: 256])
    );
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // Up to three passes are in flight between the aligner's issue and this
  // stage, each with up to two beats, and the ready flag lags by a cycle:
  // five entries and three descriptors of margin cover them. The descriptor
  // count is taken before this cycle's arrival, which the aligner decides
  // late, so one more descriptor of margin is kept.
  logic staging_ready_q;
  logic segment_in_flight_q;
  logic staging_busy;

  assign staging_busy = staging_valid | stored_q | current_valid_q | write_available;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staging_ready_q     <= 1'b0;
      segment_in_flight_q <= 1'b0;
    end else begin
      staging_ready_q     <= (entry_count_next + {6'd0, pair_valid_next} <= 7'd59)
                           & (write_count_q <= 5'd12);
      segment_in_flight_q <= ingress_busy | queue_busy | aligner_busy | header_busy | staging_busy;
    end
  end

  assign staging_ready     = staging_ready_q;
  assign segment_in_flight = segment_in_flight_q;

endmodule
