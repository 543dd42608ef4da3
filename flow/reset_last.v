// ============================================================================
// reset_last.v : synchronous reset as the last gate ahead of its flop
// ============================================================================

// Reset to 0 is an AND with the active-low reset, reset to 1 an OR with the
// active-high one.

(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0P_ $_SDFFE_PP1P_" *)
module reset_last (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam ENABLE     = _TECHMAP_CELLTYPE_[8*6+:8] == "E";
  localparam RESET_LOW  = _TECHMAP_CELLTYPE_[8*(ENABLE ? 3 : 2)+:8] == "N";
  localparam RESET_ONE  = _TECHMAP_CELLTYPE_[8*(ENABLE ? 2 : 1)+:8] == "1";

  input  C, R, E, D;
  output Q;

  wire held;
  wire reset_flipped;
  wire next;

  generate
    if (ENABLE) begin : with_enable
      \$_MUX_ hold_select (.A(Q), .B(D), .S(E), .Y(held));
    end else begin : without_enable
      assign held = D;
    end

    // gate input: active-low reset for AND, active-high for OR
    if (RESET_LOW == RESET_ONE) begin : flipped
      \$_NOT_ reset_invert (.A(R), .Y(reset_flipped));
    end else begin : direct
      assign reset_flipped = R;
    end

    if (RESET_ONE) begin : to_one
      OR2x2_ASAP7_75t_L reset_gate (.A(held), .B(reset_flipped), .Y(next));
    end else begin : to_zero
      AND2x2_ASAP7_75t_L reset_gate (.A(held), .B(reset_flipped), .Y(next));
    end
  endgenerate

  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
