// Input stream slave

module acq_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         sample_valid,
  output logic [3:0]   sample_carrier,
  output logic [15:0]  sample_select,
  output logic         config_valid,
  output logic         config_last,
  output logic [127:0] beat_data
);

  logic         beat_valid_q;
  logic [15:0]  beat_select_q;
  logic [127:0] beat_data_q;
  logic [4:0]   beat_user_q;
  logic         beat_last_q;

  // Pin register of the handshake
  // The ready term is the ready pin's own register, so a beat counts only
  // when it completed a transfer at this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= s_axis_tvalid & s_axis_tready;
    end
  end

  // Decoded carrier of a sample beat
  // The buffer selects its carrier state with this one-hot copy, which
  // saves the decode and the select fanout on its decision path.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_select_q <= 16'd0;
    end else if (s_axis_tvalid & s_axis_tready & ~s_axis_tuser[4]) begin
      beat_select_q <= 16'd1 << s_axis_tuser[3:0];
    end else begin
      beat_select_q <= 16'd0;
    end
  end

  // Pin registers of the payload
  always_ff @(posedge clk) begin
    beat_data_q <= s_axis_tdata;
    beat_user_q <= s_axis_tuser;
    beat_last_q <= s_axis_tlast;
  end

  // Split by beat kind
  assign sample_valid = beat_valid_q & ~beat_user_q[4];
  assign sample_carrier = beat_user_q[3:0];
  assign sample_select = beat_select_q;
  assign config_valid = beat_valid_q & beat_user_q[4];
  assign config_last = beat_last_q;
  assign beat_data = beat_data_q;

endmodule
