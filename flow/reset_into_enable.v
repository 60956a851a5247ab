// Reset folded into the register enable

// A register whose synchronous reset acts whatever its enable ($sdffe) becomes a register whose
// enable is (enable | reset), with the reset kept in its data path. A clock gate inferred from that
// enable then opens for the reset, so the reset acts behind every inferred gate.
(* techmap_celltype = "$sdffe" *)
module reset_into_enable (CLK, SRST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter SRST_VALUE = 0;
  parameter EN_POLARITY = 1'b1;

  input CLK;
  input SRST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire reset = SRST_POLARITY ? SRST : !SRST;
  wire enable = EN_POLARITY ? EN : !EN;

  $sdffce #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .SRST_POLARITY(1'b1),
    .SRST_VALUE(SRST_VALUE),
    .EN_POLARITY(1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .SRST(reset),
    .EN(enable | reset),
    .D(D),
    .Q(Q)
  );
endmodule
