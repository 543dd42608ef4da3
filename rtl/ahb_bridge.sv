// ============================================================================
// ahb_bridge.sv : AHB-Lite slave and fabric side of the handshake
// ============================================================================

module ahb_bridge (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // request to core_clk
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [4:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic        core_error,
  input  logic [31:0] core_read_data,
  input  logic        interrupt_request
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // word addresses that hold a register
  localparam logic [31:0] REGISTER_MAP = 32'h071F_37F7;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_synced;
  logic ready_synced;
  logic interrupt_synced;

  bit_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  bit_sync u_ready_sync (
    .clock    (clock),
    .data_in  (core_ready),
    .data_out (ready_synced)
  );

  bit_sync u_interrupt_sync (
    .clock    (clock),
    .data_in  (interrupt_request),
    .data_out (interrupt_synced)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic start;
  logic malformed;

  assign start     = ahb_hsel & ahb_hready & (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign malformed = (ahb_hsize != 3'd2)
                   | (ahb_haddr[1:0] != 2'd0)
                   | (ahb_haddr[11:7] != 5'd0)
                   | ~REGISTER_MAP[ahb_haddr[6:2]];

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state_q;
  logic   request_q;
  logic   hreadyout_q;
  logic   hresp_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      // The master may start in the first cycle after the pin releases,
      // while the synchronizer still holds this side in reset.
      request_q <= 1'b0;
      if (state_q == DATA && !ahb_hready) begin
        // An access whose data phase began after the pin released is kept
        // until this side leaves reset. One in flight at the assertion sees
        // HREADY forced high and is dropped.
        state_q <= DATA;
      end else if (state_q == ERROR_FIRST && !ahb_hready) begin
        state_q     <= ERROR_SECOND;
        hreadyout_q <= 1'b1;
      end else if (start && (malformed || !ready_synced)) begin
        state_q     <= ERROR_FIRST;
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b1;
      end else if (start) begin
        state_q     <= DATA;
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b0;
      end else begin
        state_q     <= IDLE;
        hreadyout_q <= 1'b1;
        hresp_q     <= 1'b0;
      end
    end else begin
      case (state_q)
        DATA: begin
          // The previous request must be released before a new one rises.
          if (!acknowledge_synced) begin
            request_q <= 1'b1;
            state_q   <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_synced) begin
            request_q <= 1'b0;
            if (core_error) begin
              state_q <= ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              state_q     <= IDLE;
              hreadyout_q <= 1'b1;
            end
          end
        end
        ERROR_FIRST: begin
          state_q     <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hresp_q <= 1'b0;
          if (start && (malformed || !ready_synced)) begin
            state_q     <= ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
          end else if (start) begin
            state_q     <= DATA;
            hreadyout_q <= 1'b0;
          end else begin
            state_q     <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Held request and response
  // ==========================================================================

  logic        write_q;
  logic [4:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  always_ff @(posedge clock) begin
    if ((state_q == IDLE || state_q == ERROR_SECOND) && start) begin
      write_q   <= ahb_hwrite;
      address_q <= ahb_haddr[6:2];
    end
    if (state_q == DATA && !acknowledge_synced) begin
      write_data_q <= ahb_hwdata;
    end
    if (state_q == WAIT && acknowledge_synced) begin
      read_data_q <= core_read_data;
    end
  end

  assign bridge_request    = request_q;
  assign bridge_write      = write_q;
  assign bridge_address    = address_q;
  assign bridge_write_data = write_data_q;

  // ==========================================================================
  // Bus outputs
  // ==========================================================================

  logic irq_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= interrupt_synced;
    end
  end

  // Gated by the reset pin itself, so the bus is idle from the assertion on
  // and live again from the first cycle after the release.
  assign ahb_hreadyout = hreadyout_q | ~reset_pin_n;
  assign ahb_hresp     = hresp_q & reset_pin_n;
  assign ahb_hrdata    = read_data_q;
  assign irq           = irq_q & reset_pin_n;

endmodule
