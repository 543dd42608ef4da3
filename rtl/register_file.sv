// ============================================================================
// register_file.sv : control registers, counters and core bus port
// ============================================================================

module register_file #(
  parameter int HEADER_BYTES = 128
) (
  input  logic        clock,
  input  logic        reset_n,

  // bus request from ahb_clk
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [4:0]  bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        core_acknowledge,
  output logic        core_ready,
  output logic        core_error,
  output logic [31:0] core_read_data,
  output logic        interrupt_request,

  // events
  input  logic        segment_accepted,
  input  logic        length_error,
  input  logic        record_done,
  input  logic        ring_full_event,
  input  logic        prediction_valid,
  input  logic        prediction_in_order,
  input  logic        prediction_unsplit,
  input  logic [16:0] prediction_placed_bytes,

  // status
  input  logic [15:0] ring_producer,
  input  logic        ring_full,
  input  logic        segment_in_flight,
  input  logic        table_ready,

  // configuration
  output logic        control_enable,
  output logic [35:0] payload_base,
  output logic [40:0] ring_base,
  output logic [3:0]  ring_size,
  output logic [15:0] ring_consumer,

  // context access
  output logic        context_request,
  output logic        context_write,
  output logic [11:0] context_flow,
  output logic [63:0] context_write_data,
  input  logic        context_done,
  input  logic [63:0] context_read_data
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [4:0] IDENTIFICATION     = 5'd0;
  localparam logic [4:0] CONTROL            = 5'd1;
  localparam logic [4:0] STATUS             = 5'd2;
  localparam logic [4:0] PAYLOAD_BASE_LOW   = 5'd4;
  localparam logic [4:0] PAYLOAD_BASE_HIGH  = 5'd5;
  localparam logic [4:0] RING_BASE_LOW      = 5'd6;
  localparam logic [4:0] RING_BASE_HIGH     = 5'd7;
  localparam logic [4:0] RING_SIZE          = 5'd8;
  localparam logic [4:0] RING_PRODUCER      = 5'd9;
  localparam logic [4:0] RING_CONSUMER      = 5'd10;
  localparam logic [4:0] INTERRUPT_STATUS   = 5'd12;
  localparam logic [4:0] INTERRUPT_ENABLE   = 5'd13;
  localparam logic [4:0] SEGMENT_COUNT      = 5'd16;
  localparam logic [4:0] OUT_OF_ORDER_COUNT = 5'd17;
  localparam logic [4:0] UNSPLIT_COUNT      = 5'd18;
  localparam logic [4:0] LENGTH_ERROR_COUNT = 5'd19;
  localparam logic [4:0] PLACED_BYTE_COUNT  = 5'd20;
  localparam logic [4:0] CONTEXT_DATA_LOW   = 5'd24;
  localparam logic [4:0] CONTEXT_DATA_HIGH  = 5'd25;
  localparam logic [4:0] CONTEXT_COMMAND    = 5'd26;

  localparam logic [31:0] IDENTIFICATION_VALUE = {16'h5250, 8'd1, 8'(HEADER_BYTES)};

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic request_synced;

  bit_sync u_request_sync (
    .clock    (clock),
    .data_in  (bridge_request),
    .data_out (request_synced)
  );

  logic acknowledge_q;
  logic context_request_q;
  logic take;
  logic take_ready;
  logic register_write;
  logic context_start;

  assign take           = request_synced & ~acknowledge_q & ~context_request_q;
  assign take_ready     = take & table_ready;
  assign register_write = take_ready & bridge_write;
  assign context_start  = register_write & (bridge_address == CONTEXT_COMMAND);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      // An acknowledge already raised stays up until the bridge drops its
      // request, because a pulse cut short by the reset can be missed by the
      // bridge's synchronizer and the taken access would then end ERROR.
      acknowledge_q     <= acknowledge_q & request_synced;
      context_request_q <= 1'b0;
    end else begin
      if (context_start) begin
        context_request_q <= 1'b1;
      end else if (context_done) begin
        context_request_q <= 1'b0;
      end
      if ((take & ~context_start) | (context_request_q & context_done)) begin
        acknowledge_q <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign core_acknowledge = acknowledge_q;
  assign core_ready       = table_ready;
  assign context_request  = context_request_q;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        control_enable_q;
  logic [3:0]  payload_base_low_q;
  logic [31:0] payload_base_high_q;
  logic [8:0]  ring_base_low_q;
  logic [31:0] ring_base_high_q;
  logic [3:0]  ring_size_q;
  logic [15:0] ring_consumer_q;
  logic [3:0]  interrupt_enable_q;
  logic [31:0] context_data_low_q;
  logic [31:0] context_data_high_q;
  logic [11:0] context_flow_q;
  logic        context_write_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      control_enable_q    <= 1'b1;
      payload_base_low_q  <= 4'd0;
      payload_base_high_q <= 32'd0;
      ring_base_low_q     <= 9'd0;
      ring_base_high_q    <= 32'd0;
      ring_size_q         <= 4'd15;
      ring_consumer_q     <= 16'd0;
      interrupt_enable_q  <= 4'd0;
      context_data_low_q  <= 32'd0;
      context_data_high_q <= 32'd0;
      context_flow_q      <= 12'd0;
      context_write_q     <= 1'b0;
    end else if (register_write) begin
      case (bridge_address)
        CONTROL:           control_enable_q    <= bridge_write_data[0];
        PAYLOAD_BASE_LOW:  payload_base_low_q  <= bridge_write_data[31:28];
        PAYLOAD_BASE_HIGH: payload_base_high_q <= bridge_write_data;
        RING_BASE_LOW:     ring_base_low_q     <= bridge_write_data[31:23];
        RING_BASE_HIGH:    ring_base_high_q    <= bridge_write_data;
        RING_SIZE:         ring_size_q         <= bridge_write_data[3:0];
        RING_CONSUMER:     ring_consumer_q     <= bridge_write_data[15:0];
        INTERRUPT_ENABLE:  interrupt_enable_q  <= bridge_write_data[3:0];
        CONTEXT_DATA_LOW:  context_data_low_q  <= bridge_write_data;
        CONTEXT_DATA_HIGH: context_data_high_q <= bridge_write_data;
        CONTEXT_COMMAND: begin
          context_flow_q  <= bridge_write_data[11:0];
          context_write_q <= bridge_write_data[16];
        end
        default: ;
      endcase
    end else if (context_request_q & context_done & ~context_write_q) begin
      context_data_low_q  <= context_read_data[31:0];
      context_data_high_q <= context_read_data[63:32];
    end
  end

  assign control_enable     = control_enable_q;
  assign payload_base       = {payload_base_high_q, payload_base_low_q};
  assign ring_base          = {ring_base_high_q, ring_base_low_q};
  assign ring_size          = ring_size_q;
  assign ring_consumer      = ring_consumer_q;
  assign context_write      = context_write_q;
  assign context_flow       = context_flow_q;
  assign context_write_data = {context_data_high_q, context_data_low_q};

  // ==========================================================================
  // Interrupt status
  // ==========================================================================

  logic [3:0] interrupt_status_q;
  logic [3:0] interrupt_event;
  logic [3:0] interrupt_clear;
  logic       interrupt_q;
  logic       out_of_order_event;

  assign out_of_order_event = prediction_valid & ~prediction_in_order;
  assign interrupt_event    = {ring_full_event, length_error, out_of_order_event, record_done};

  always_comb begin
    interrupt_clear = 4'd0;
    if (register_write && bridge_address == INTERRUPT_STATUS) begin
      interrupt_clear = bridge_write_data[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      interrupt_status_q <= 4'd0;
      interrupt_q        <= 1'b0;
    end else begin
      interrupt_status_q <= (interrupt_status_q & ~interrupt_clear) | interrupt_event;
      interrupt_q        <= |(interrupt_status_q & interrupt_enable_q);
    end
  end

  assign interrupt_request = interrupt_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        segment_accepted_q;
  logic [31:0] segment_count_q;
  logic [31:0] out_of_order_count_q;
  logic [31:0] unsplit_count_q;
  logic [31:0] length_error_count_q;
  logic [31:0] placed_byte_count_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      segment_accepted_q   <= 1'b0;
      segment_count_q      <= 32'd0;
      out_of_order_count_q <= 32'd0;
      unsplit_count_q      <= 32'd0;
      length_error_count_q <= 32'd0;
      placed_byte_count_q  <= 32'd0;
    end else begin
      // The accept comes straight from seg_valid, so it is registered once
      // before the 32-bit increment to keep the port path short.
      segment_accepted_q <= segment_accepted;
      if (segment_accepted_q) begin
        segment_count_q <= segment_count_q + 32'd1;
      end
      if (out_of_order_event) begin
        out_of_order_count_q <= out_of_order_count_q + 32'd1;
      end
      if (prediction_valid & prediction_unsplit) begin
        unsplit_count_q <= unsplit_count_q + 32'd1;
      end
      if (length_error) begin
        length_error_count_q <= length_error_count_q + 32'd1;
      end
      if (prediction_valid) begin
        placed_byte_count_q <= placed_byte_count_q + {15'd0, prediction_placed_bytes};
      end
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (bridge_address)
      IDENTIFICATION:     read_value = IDENTIFICATION_VALUE;
      CONTROL:            read_value = {31'd0, control_enable_q};
      STATUS:             read_value = {30'd0, segment_in_flight, ring_full};
      PAYLOAD_BASE_LOW:   read_value = {payload_base_low_q, 28'd0};
      PAYLOAD_BASE_HIGH:  read_value = payload_base_high_q;
      RING_BASE_LOW:      read_value = {ring_base_low_q, 23'd0};
      RING_BASE_HIGH:     read_value = ring_base_high_q;
      RING_SIZE:          read_value = {28'd0, ring_size_q};
      RING_PRODUCER:      read_value = {16'd0, ring_producer};
      RING_CONSUMER:      read_value = {16'd0, ring_consumer_q};
      INTERRUPT_STATUS:   read_value = {28'd0, interrupt_status_q};
      INTERRUPT_ENABLE:   read_value = {28'd0, interrupt_enable_q};
      SEGMENT_COUNT:      read_value = segment_count_q;
      OUT_OF_ORDER_COUNT: read_value = out_of_order_count_q;
      UNSPLIT_COUNT:      read_value = unsplit_count_q;
      LENGTH_ERROR_COUNT: read_value = length_error_count_q;
      PLACED_BYTE_COUNT:  read_value = placed_byte_count_q;
      CONTEXT_DATA_LOW:   read_value = context_data_low_q;
      CONTEXT_DATA_HIGH:  read_value = context_data_high_q;
      CONTEXT_COMMAND:    read_value = {15'd0, context_write_q, 4'd0, context_flow_q};
      default:            read_value = 32'd0;
    endcase
  end

  // No reset, so a core reset cannot change a response that is on its way.
  // take can be high in reset, so the load is qualified by reset_n.
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge clock) begin
    if (take && reset_n) begin
      response_data_q  <= read_value;
      response_error_q <= ~table_ready;
    end
  end

  assign core_read_data = response_data_q;
  assign core_error     = response_error_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checked through core reset as well, because the bridge must see every
  // acknowledge that has been raised.
  acknowledge_held : assert property (@(posedge clock)
    acknowledge_q && request_synced |=> acknowledge_q);

endmodule
