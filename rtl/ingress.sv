// ============================================================================
// ingress.sv : input register, skid buffer and segment admission
// ============================================================================

module ingress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  // segment input
  input  logic         seg_valid,
  input  logic [511:0] seg_data,
  input  logic [63:0]  seg_byte_valid,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [11:0]  seg_flow,
  input  logic [31:0]  seg_sequence,
  input  logic [7:0]   seg_header_length,
  input  logic [15:0]  seg_payload_length,
  output logic         ingress_ready,

  // admission
  input  logic         context_slot_free,
  input  logic         header_slot_free,
  input  logic         queue_space_free,
  input  logic         control_enable,
  input  logic         table_ready,
  input  logic         ring_full,

  // descriptor
  output logic         desc_valid,
  output logic [11:0]  desc_flow,
  output logic [31:0]  desc_sequence,
  output logic [7:0]   desc_header_length,
  output logic [15:0]  desc_payload_length,
  output logic [5:0]   desc_start_lane,

  // input register beat
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,

  // payload queue
  input  logic [3:0]   queue_count,
  input  logic         boundary_ahead,
  output logic         push_valid,
  output logic [511:0] push_data,
  output logic         push_last,

  // events
  output logic         segment_accepted,
  output logic         length_error,
  output logic         ring_full_event,
  output logic         ingress_busy
);

  // ==========================================================================
  // Input register (I)
  // ==========================================================================

  logic         ready_q;
  logic         taking;
  logic         input_valid_q;
  logic         input_first_q;
  logic         input_last_q;
  logic [511:0] input_data_q;
  logic [63:0]  input_lanes_q;
  logic         input_clock;

  assign taking = seg_valid & ready_q & reset_n;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= taking;
    end
  end

  // The input register loads in every ready cycle, because seg_valid cannot
  // reach a clock gate enable within its input budget. Its contents are used
  // only while input_valid_q is set.
  clock_gate u_input_gate (
    .clock       (clock),
    .enable      (ready_q),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_first_q <= seg_first;
    input_last_q  <= seg_last;
    input_data_q  <= seg_data;
    input_lanes_q <= seg_byte_valid;
  end

  // start lane
  logic [63:0] run_start;
  logic [5:0]  start_lane;

  assign run_start = seg_byte_valid & ~{seg_byte_valid[62:0], 1'b0};

  always_comb begin
    start_lane = 6'd0;
    for (int lane = 0; lane < 64; lane++) begin
      start_lane = start_lane | ({6{run_start[lane]}} & 6'(lane));
    end
  end

  // segment descriptor
  typedef struct packed {
    logic [11:0] flow;
    logic [31:0] sequence_number;
    logic [7:0]  header_length;
    logic [15:0] payload_length;
    logic [5:0]  start_lane;
  } descriptor_t;

  descriptor_t arriving_q;
  descriptor_t held_q;
  descriptor_t descriptor;
  logic        descriptor_clock;

  // The descriptor ports are registered in every ready cycle, like the data,
  // and a first beat's copy is held from stage I on. Loaded only on the accept
  // of a first beat, the 74 flops waited for seg_valid through their load
  // select and missed the input budget by 10 ps after routing (run r18).
  clock_gate u_descriptor_gate (
    .clock       (clock),
    .enable      (ready_q),
    .test_enable (test_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    arriving_q.flow            <= seg_flow;
    arriving_q.sequence_number <= seg_sequence;
    arriving_q.header_length   <= seg_header_length;
    arriving_q.payload_length  <= seg_payload_length;
    arriving_q.start_lane      <= start_lane;
  end

  always_ff @(posedge clock) begin
    if (desc_valid) begin
      held_q <= arriving_q;
    end
  end

  // stage I outputs
  assign desc_valid          = input_valid_q & input_first_q;
  assign descriptor          = desc_valid ? arriving_q : held_q;
  assign desc_flow           = descriptor.flow;
  assign desc_sequence       = descriptor.sequence_number;
  assign desc_header_length  = descriptor.header_length;
  assign desc_payload_length = descriptor.payload_length;
  assign desc_start_lane     = descriptor.start_lane;

  assign beat_valid = input_valid_q;
  assign beat_data  = input_data_q;
  assign beat_first = input_first_q;
  assign beat_last  = input_last_q;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic         skid_head_q;
  logic         skid_tail_q;
  logic [1:0]   skid_count_q;
  logic [511:0] skid_data [2];
  logic         skid_last [2];

  logic         skid_empty;
  logic         queue_full;
  logic         skid_push;
  logic         skid_pop;

  assign skid_empty = skid_count_q == 2'd0;
  assign queue_full = queue_count == 4'd8;
  assign push_valid = (~skid_empty | input_valid_q) & ~queue_full;
  assign push_data  = skid_empty ? input_data_q : skid_data[skid_head_q];
  assign push_last  = skid_empty ? input_last_q : skid_last[skid_head_q];
  assign skid_pop   = ~skid_empty & ~queue_full;
  assign skid_push  = input_valid_q & ~(skid_empty & ~queue_full);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_head_q  <= 1'b0;
      skid_tail_q  <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_tail_q <= ~skid_tail_q;
      end
      if (skid_pop) begin
        skid_head_q <= ~skid_head_q;
      end
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clock;
    logic [511:0] data_q;
    logic         last_q;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (skid_push & (skid_tail_q == 1'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= input_data_q;
      last_q <= input_last_q;
    end

    assign skid_data[entry] = data_q;
    assign skid_last[entry] = last_q;
  end

  // ==========================================================================
  // Admission and ready
  // ==========================================================================

  // Beats between the port and the aligner: queue, skid buffer and input
  // register hold eleven. The limit of nine leaves room for the beat taken in
  // the cycle the registered ready falls. A pending second pass of a boundary
  // beat counts as one more beat.
  logic       expect_first_q;
  logic       expect_first_next;
  logic [4:0] occupancy;
  logic       room;
  logic       first_block;
  logic       admission;

  assign occupancy = {1'b0, queue_count} + {3'd0, skid_count_q} + {4'd0, input_valid_q}
                   + {4'd0, boundary_ahead};
  assign room      = taking ? (occupancy <= 5'd8) : (occupancy <= 5'd9);

  // A first beat is kept out of the three cycles after another, because the
  // header slot level only sees a segment three cycles after its first beat.
  logic first_block_q;

  assign first_block = (taking & seg_first) | desc_valid | first_block_q;
  assign admission   = context_slot_free & header_slot_free & queue_space_free
                     & control_enable & table_ready;

  assign expect_first_next = taking ? seg_last : expect_first_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q        <= 1'b0;
      expect_first_q <= 1'b1;
      first_block_q  <= 1'b0;
    end else begin
      ready_q        <= room & (~expect_first_next | (admission & ~first_block));
      expect_first_q <= expect_first_next;
      first_block_q  <= desc_valid;
    end
  end

  assign ingress_ready    = ready_q;
  assign segment_accepted = taking & seg_first;
  assign ingress_busy     = ~expect_first_q | input_valid_q | ~skid_empty;

  // ==========================================================================
  // Length check
  // ==========================================================================

  logic        partial_valid_q;
  logic        partial_first_q;
  logic        partial_last_q;
  logic [4:0]  partial_lanes_q [4];
  logic [16:0] partial_expected_q;
  logic [6:0]  beat_lanes;
  logic        count_valid_q;
  logic        count_first_q;
  logic        count_last_q;
  logic [6:0]  count_lanes_q;
  logic [16:0] expected_q;
  logic [16:0] total_q;
  logic [16:0] total_next;
  logic        length_error_q;
  logic        ring_full_event_q;

  // The valid lanes of a beat are counted over two cycles, in four sums of
  // sixteen lanes and then their total. Counted in one cycle, the 64-lane sum
  // was the longest path after global routing (-47.4 ps in run r18, a chain of
  // 17 XOR gates). The length error is therefore flagged one cycle later.
  logic [1:0] sum2  [32];
  logic [2:0] sum4  [16];
  logic [3:0] sum8  [8];
  logic [4:0] sum16 [4];

  for (genvar index = 0; index < 32; index++) begin : g_sum2
    assign sum2[index] = {1'b0, input_lanes_q[2 * index]} + {1'b0, input_lanes_q[2 * index + 1]};
  end

  for (genvar index = 0; index < 16; index++) begin : g_sum4
    assign sum4[index] = {1'b0, sum2[2 * index]} + {1'b0, sum2[2 * index + 1]};
  end

  for (genvar index = 0; index < 8; index++) begin : g_sum8
    assign sum8[index] = {1'b0, sum4[2 * index]} + {1'b0, sum4[2 * index + 1]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_sum16
    assign sum16[index] = {1'b0, sum8[2 * index]} + {1'b0, sum8[2 * index + 1]};
  end

  assign beat_lanes = ({2'd0, partial_lanes_q[0]} + {2'd0, partial_lanes_q[1]})
                    + ({2'd0, partial_lanes_q[2]} + {2'd0, partial_lanes_q[3]});

  assign total_next = (count_first_q ? 17'd0 : total_q) + {10'd0, count_lanes_q};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partial_valid_q   <= 1'b0;
      count_valid_q     <= 1'b0;
      length_error_q    <= 1'b0;
      ring_full_event_q <= 1'b0;
    end else begin
      partial_valid_q   <= input_valid_q;
      count_valid_q     <= partial_valid_q;
      length_error_q    <= count_valid_q & count_last_q & (total_next != expected_q);
      ring_full_event_q <= seg_valid & seg_first & ring_full;
    end
  end

  always_ff @(posedge clock) begin
    if (input_valid_q) begin
      partial_first_q <= input_first_q;
      partial_last_q  <= input_last_q;
      partial_lanes_q <= sum16;
    end
    if (desc_valid) begin
      partial_expected_q <= {9'd0, arriving_q.header_length} + {1'b0, arriving_q.payload_length};
    end
    if (partial_valid_q) begin
      count_first_q <= partial_first_q;
      count_last_q  <= partial_last_q;
      count_lanes_q <= beat_lanes;
    end
    if (partial_valid_q & partial_first_q) begin
      expected_q <= partial_expected_q;
    end
    if (count_valid_q) begin
      total_q <= total_next;
    end
  end

  assign length_error    = length_error_q;
  assign ring_full_event = ring_full_event_q;

endmodule
