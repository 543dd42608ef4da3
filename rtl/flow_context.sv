// ============================================================================
// flow_context.sv : flow context table, bypass and one-cycle update
// ============================================================================

module flow_context #(
  parameter int HEADER_BYTES = 128
) (
  input  logic        clock,
  input  logic        reset_n,

  // descriptor
  input  logic        desc_valid,
  input  logic [11:0] desc_flow,
  input  logic [31:0] desc_sequence,
  input  logic [7:0]  desc_header_length,
  input  logic [15:0] desc_payload_length,
  input  logic [5:0]  desc_start_lane,
  input  logic        segment_accepted,
  output logic        context_slot_free,
  output logic        table_ready,

  // context access
  input  logic        context_request,
  input  logic        context_write,
  input  logic [11:0] context_flow,
  input  logic [63:0] context_write_data,
  output logic        context_done,
  output logic [63:0] context_read_data,

  // lookup result
  output logic        lookup_valid,
  output logic        lookup_in_order,
  output logic        lookup_unsplit,
  output logic [16:0] lookup_placed_bytes,
  output logic [15:0] lookup_offset,
  output logic [11:0] lookup_flow,
  output logic [31:0] lookup_sequence,
  output logic [31:0] lookup_expected,
  output logic [7:0]  lookup_header_length,
  output logic [15:0] lookup_payload_length,
  output logic [5:0]  lookup_start_lane
);

  // ==========================================================================
  // Slot phase and table clear
  // ==========================================================================

  logic       write_slot_q;
  logic       clear_active_q;
  logic [7:0] clear_row_q;
  logic       table_ready_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_slot_q   <= 1'b0;
      clear_active_q <= 1'b1;
      clear_row_q    <= 8'd0;
      table_ready_q  <= 1'b0;
    end else begin
      write_slot_q  <= ~write_slot_q;
      table_ready_q <= ~clear_active_q;
      if (clear_active_q) begin
        clear_row_q <= clear_row_q + 8'd1;
        if (clear_row_q == 8'd255) begin
          clear_active_q <= 1'b0;
        end
      end
    end
  end

  assign table_ready = table_ready_q;

  // ==========================================================================
  // Descriptor waiting for a read slot
  // ==========================================================================

  // A descriptor that arrives in a read cycle cannot be issued into the
  // following write cycle, so it waits here for one cycle.
  logic        pending_valid_q;
  logic [11:0] pending_flow_q;
  logic [31:0] pending_sequence_q;
  logic [7:0]  pending_header_length_q;
  logic [15:0] pending_payload_length_q;
  logic [5:0]  pending_start_lane_q;

  logic        pending_load;

  assign pending_load = desc_valid & ~write_slot_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= pending_load;
    end
  end

  always_ff @(posedge clock) begin
    if (pending_load) begin
      pending_flow_q           <= desc_flow;
      pending_sequence_q       <= desc_sequence;
      pending_header_length_q  <= desc_header_length;
      pending_payload_length_q <= desc_payload_length;
      pending_start_lane_q     <= desc_start_lane;
    end
  end

  // ==========================================================================
  // Context access and slot admission
  // ==========================================================================

  logic ahb_active_q;
  logic ahb_waiting_q;
  logic context_done_q;
  logic slot_free_q;

  logic ahb_take;
  logic ahb_issue;
  logic ahb_waiting_next;

  assign ahb_take         = context_request & ~ahb_active_q & table_ready_q;
  assign ahb_waiting_next = (ahb_waiting_q & ~ahb_issue) | ahb_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahb_active_q  <= 1'b0;
      ahb_waiting_q <= 1'b0;
      slot_free_q   <= 1'b0;
    end else begin
      ahb_waiting_q <= ahb_waiting_next;
      if (ahb_take) begin
        ahb_active_q <= 1'b1;
      end else if (context_done_q) begin
        ahb_active_q <= 1'b0;
      end
      // A first beat taken in a write cycle brings its descriptor in a read
      // cycle, where it must wait for the next slot. A descriptor in the
      // cycle after it would compete for that slot, so admission closes.
      slot_free_q <= ~clear_active_q & ~ahb_waiting_next & ~(segment_accepted & write_slot_q);
    end
  end

  assign context_slot_free = slot_free_q;

  // ==========================================================================
  // Read issue (C1)
  // ==========================================================================

  logic        issue_desc;
  logic        issue_pending;
  logic        issue_valid;
  logic [11:0] issue_flow;

  assign issue_desc    = write_slot_q & desc_valid;
  assign issue_pending = write_slot_q & pending_valid_q;
  assign ahb_issue     = write_slot_q & ~desc_valid & ~pending_valid_q & ahb_waiting_q;
  assign issue_valid   = issue_desc | issue_pending | ahb_issue;

  always_comb begin
    if (issue_desc) begin
      issue_flow = desc_flow;
    end else if (issue_pending) begin
      issue_flow = pending_flow_q;
    end else begin
      issue_flow = context_flow;
    end
  end

  // stage valid pulses
  logic c1_valid_q;
  logic c2_valid_q;
  logic c3_valid_q;
  logic c4_valid_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      c1_valid_q <= 1'b0;
      c2_valid_q <= 1'b0;
      c3_valid_q <= 1'b0;
      c4_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= issue_valid;
      c2_valid_q <= c1_valid_q;
      c3_valid_q <= c2_valid_q;
      c4_valid_q <= c3_valid_q;
    end
  end

  // early fields, held through C1 and C2
  logic [11:0] early_flow_q;
  logic [31:0] early_sequence_q;
  logic [7:0]  early_header_length_q;
  logic [15:0] early_payload_length_q;
  logic [5:0]  early_start_lane_q;
  logic        early_ahb_q;
  logic        early_ahb_write_q;

  always_ff @(posedge clock) begin
    if (issue_valid) begin
      early_flow_q      <= issue_flow;
      early_ahb_q       <= ahb_issue;
      early_ahb_write_q <= context_write;
      if (issue_desc) begin
        early_sequence_q       <= desc_sequence;
        early_header_length_q  <= desc_header_length;
        early_payload_length_q <= desc_payload_length;
        early_start_lane_q     <= desc_start_lane;
      end else begin
        early_sequence_q       <= pending_sequence_q;
        early_header_length_q  <= pending_header_length_q;
        early_payload_length_q <= pending_payload_length_q;
        early_start_lane_q     <= pending_start_lane_q;
      end
    end
  end

  // ==========================================================================
  // Context banks
  // ==========================================================================

  logic [7:0]  bank_address_q;
  logic [15:0] bank_enable_q;
  logic        bank_write_q;
  logic        bank_clear_q;

  // late fields, held through C3 and C4
  logic [11:0] late_flow_q;
  logic [31:0] late_sequence_q;
  logic [7:0]  late_header_length_q;
  logic [15:0] late_payload_length_q;
  logic [5:0]  late_start_lane_q;
  logic        late_unsplit_q;
  logic [16:0] late_placed_bytes_q;
  logic        late_ahb_q;
  logic        late_ahb_write_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_enable_q <= 16'd0;
      bank_write_q  <= 1'b0;
      bank_clear_q  <= 1'b0;
    end else if (clear_active_q) begin
      bank_enable_q <= 16'hFFFF;
      bank_write_q  <= 1'b1;
      bank_clear_q  <= 1'b1;
    end else if (!write_slot_q) begin
      bank_enable_q <= {15'd0, c3_valid_q} << late_flow_q[3:0];
      bank_write_q  <= 1'b1;
      bank_clear_q  <= 1'b0;
    end else begin
      bank_enable_q <= {15'd0, issue_valid} << issue_flow[3:0];
      bank_write_q  <= 1'b0;
      bank_clear_q  <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (clear_active_q) begin
      bank_address_q <= clear_row_q;
    end else if (!write_slot_q) begin
      bank_address_q <= late_flow_q[11:4];
    end else begin
      bank_address_q <= issue_flow[11:4];
    end
  end

  logic [63:0] context_q;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [16];

  assign bank_write_data = context_q & {64{~bank_clear_q}};

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clock        (clock),
      .chip_enable  (bank_enable_q[bank]),
      .write_enable (bank_write_q),
      .address      (bank_address_q),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Bank select and bypass select (C2)
  // ==========================================================================

  // The one-hot chip enables of the read cycle become the select, so no
  // decoder sits between the macro outputs and the read register.
  logic [15:0] read_select_q;
  logic [63:0] read_data;
  logic [63:0] read_data_q;
  logic        bypass_q;

  always_ff @(posedge clock) begin
    if (!write_slot_q) begin
      read_select_q <= bank_enable_q;
    end
  end

  always_comb begin
    read_data = 64'd0;
    for (int bank = 0; bank < 16; bank++) begin
      read_data = read_data | ({64{read_select_q[bank]}} & bank_read_data[bank]);
    end
  end

  always_ff @(posedge clock) begin
    read_data_q <= read_data;
    bypass_q    <= c2_valid_q & c4_valid_q & (early_flow_q == late_flow_q);
  end

  // placed bytes and split, ahead of the loop
  logic        early_unsplit;
  logic [16:0] early_placed_bytes;

  assign early_unsplit = early_header_length_q > 8'(HEADER_BYTES);

  always_comb begin
    if (early_unsplit) begin
      early_placed_bytes = {1'b0, early_payload_length_q} + {9'd0, early_header_length_q};
    end else begin
      early_placed_bytes = {1'b0, early_payload_length_q};
    end
  end

  always_ff @(posedge clock) begin
    if (c2_valid_q) begin
      late_flow_q           <= early_flow_q;
      late_sequence_q       <= early_sequence_q;
      late_header_length_q  <= early_header_length_q;
      late_payload_length_q <= early_payload_length_q;
      late_start_lane_q     <= early_start_lane_q;
      late_unsplit_q        <= early_unsplit;
      late_placed_bytes_q   <= early_placed_bytes;
      late_ahb_q            <= early_ahb_q;
      late_ahb_write_q      <= early_ahb_q & early_ahb_write_q;
    end
  end

  // ==========================================================================
  // Update loop (C3)
  // ==========================================================================

  // One-hot select, so a single mux level stands before the adders.
  logic        select_write;
  logic        select_bypass;
  logic        select_read;
  logic [63:0] current;

  assign select_write  = late_ahb_write_q;
  assign select_bypass = ~late_ahb_write_q & bypass_q;
  assign select_read   = ~late_ahb_write_q & ~bypass_q;

  assign current = ({64{select_write}}  & context_write_data)
                 | ({64{select_bypass}} & context_q)
                 | ({64{select_read}}   & read_data_q);

  logic        in_order;
  logic        update;
  logic [31:0] next_expected;
  logic [15:0] next_offset;
  logic [63:0] next_context;

  // The read data and the bypassed result are compared apart, so the sequence
  // compare in the loop starts at context_q and not behind the source select.
  // An AHB access leaves in_order unused.
  logic in_order_bypass;
  logic in_order_read;

  assign in_order_bypass = late_sequence_q == context_q[31:0];
  assign in_order_read   = late_sequence_q == read_data_q[31:0];
  assign in_order        = bypass_q ? in_order_bypass : in_order_read;
  assign update        = in_order & ~late_ahb_q;
  assign next_expected = current[31:0] + {16'd0, late_payload_length_q};
  assign next_offset   = current[47:32] + late_placed_bytes_q[15:0];

  always_comb begin
    if (update) begin
      next_context = {current[63:48], next_offset, next_expected};
    end else begin
      next_context = current;
    end
  end

  // ==========================================================================
  // Result register (C4)
  // ==========================================================================

  logic        c4_segment_q;
  logic        c4_in_order_q;
  logic [31:0] c4_expected_q;
  logic [15:0] c4_offset_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      c4_segment_q   <= 1'b0;
      context_done_q <= 1'b0;
    end else begin
      c4_segment_q   <= c3_valid_q & ~late_ahb_q;
      context_done_q <= c3_valid_q & late_ahb_q;
    end
  end

  always_ff @(posedge clock) begin
    if (c3_valid_q) begin
      context_q     <= next_context;
      c4_in_order_q <= in_order;
      c4_expected_q <= current[31:0];
      c4_offset_q   <= current[47:32];
    end
  end

  assign context_done          = context_done_q;
  assign context_read_data     = context_q;

  assign lookup_valid          = c4_segment_q;
  assign lookup_in_order       = c4_in_order_q;
  assign lookup_unsplit        = late_unsplit_q;
  assign lookup_placed_bytes   = late_placed_bytes_q;
  assign lookup_offset         = c4_offset_q;
  assign lookup_flow           = late_flow_q;
  assign lookup_sequence       = late_sequence_q;
  assign lookup_expected       = c4_expected_q;
  assign lookup_header_length  = late_header_length_q;
  assign lookup_payload_length = late_payload_length_q;
  assign lookup_start_lane     = late_start_lane_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pending_overrun : assert property (@(posedge clock) disable iff (!reset_n)
    !(desc_valid && pending_valid_q));

endmodule
