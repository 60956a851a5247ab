// Configuration packet decoder

module acq_config #(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN
) (
  input  logic                   clk,
  input  logic                   cfg_gclk,
  input  logic                   rst,
  input  logic                   gate_rst,
  input  logic                   config_valid,
  input  logic                   config_last,
  input  logic [95:0]            config_data,
  input  logic [1:0]             set_busy,
  output logic                   cfg_enable,
  output logic                   active_set,
  output logic [63:0]            coef_mf0,
  output logic [63:0]            coef_mf1,
  output logic [2*CORR_SPAN-1:0] coef_ref0,
  output logic [2*CORR_SPAN-1:0] coef_ref1,
  output logic                   entry_valid,
  output logic [3:0]             entry_carrier,
  output logic [8:0]             entry_length,
  output logic [31:0]            entry_tick,
  output logic                   load_valid,
  output logic [31:0]            load_value,
  output logic                   status_request,
  output logic [11:0]            count_bad,
  output logic [11:0]            count_refused_coef
);

  localparam logic [15:0] MARKER = 16'hA5C3;
  localparam logic [7:0] TYPE_PLAN = 8'd1;
  localparam logic [7:0] TYPE_COEF = 8'd2;
  localparam logic [7:0] TYPE_COUNTER_LOAD = 8'd3;
  localparam logic [7:0] TYPE_STATUS = 8'd4;
  localparam logic [8:0] LENGTH_MIN = 9'(CORR_SPAN);
  localparam logic [8:0] LENGTH_MAX = 9'd256;

  typedef enum logic [1:0] {
    PARSE_HEADER = 2'd0,
    PARSE_PAYLOAD = 2'd1,
    PARSE_DROP = 2'd2
  } parse_state_t;

  parse_state_t parse_state_q;
  logic         active_set_q;
  logic [11:0]  count_bad_q;
  logic [11:0]  count_refused_q;

  logic [15:0]  header_marker;
  logic [7:0]   header_type;
  logic [7:0]   header_length;
  logic [8:0]   header_burst_length;
  logic         is_plan;
  logic         is_coef;
  logic         is_counter_load;
  logic         is_status;
  logic         marker_good;
  logic         type_good;
  logic         length_good;
  logic         range_good;
  logic         last_good;
  logic         header_good;
  logic         at_header;
  logic         at_payload;
  logic         at_drop;
  logic         inactive_busy;
  logic         header_bad;
  logic         payload_bad;
  logic         coef_refused;
  logic         store_filter;
  logic         store_reference;
  logic         coef_done;
  logic         packet_bad;

  // Header fields
  assign header_marker = config_data[15:0];
  assign header_type = config_data[23:16];
  assign header_length = config_data[31:24];
  assign header_burst_length = config_data[44:36];

  // Decode the type
  assign is_plan = header_type == TYPE_PLAN;
  assign is_coef = header_type == TYPE_COEF;
  assign is_counter_load = header_type == TYPE_COUNTER_LOAD;
  assign is_status = header_type == TYPE_STATUS;

  // Check the header
  // A coefficient packet has one payload beat, so its header must not carry
  // tlast; every other packet is the header alone and must carry it.
  assign marker_good = header_marker == MARKER;
  assign type_good = is_plan | is_coef | is_counter_load | is_status;
  assign length_good = header_length == (is_coef ? 8'd1 : 8'd0);
  assign range_good = ~is_plan | ((header_burst_length >= LENGTH_MIN) & (header_burst_length <= LENGTH_MAX));
  assign last_good = is_coef ? ~config_last : config_last;
  assign header_good = marker_good & type_good & length_good & range_good & last_good;

  // Beat position in the packet
  assign at_header = config_valid & (parse_state_q == PARSE_HEADER);
  assign at_payload = config_valid & (parse_state_q == PARSE_PAYLOAD);
  assign at_drop = config_valid & (parse_state_q == PARSE_DROP);

  // Classify the beat
  // Format faults are judged before the busy check, so a coefficient header
  // that carries tlast counts as bad even while the inactive set is busy.
  assign inactive_busy = active_set_q ? set_busy[0] : set_busy[1];
  assign header_bad = at_header & ~header_good;
  assign payload_bad = at_payload & ~config_last;
  assign coef_refused = at_header & header_good & is_coef & inactive_busy;
  assign store_filter = at_header & header_good & is_coef & ~inactive_busy;
  assign store_reference = at_payload;
  assign coef_done = at_payload & config_last;
  assign packet_bad = header_bad | payload_bad;

  // Parser state
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state_q <= PARSE_HEADER;
    end else if (at_header) begin
      if (store_filter) begin
        parse_state_q <= PARSE_PAYLOAD;
      end else if (config_last) begin
        parse_state_q <= PARSE_HEADER;
      end else begin
        parse_state_q <= PARSE_DROP;
      end
    end else if (at_payload | at_drop) begin
      if (config_last) begin
        parse_state_q <= PARSE_HEADER;
      end else begin
        parse_state_q <= PARSE_DROP;
      end
    end
  end

  // Switch sets after a whole packet
  always_ff @(posedge clk) begin
    if (rst) begin
      active_set_q <= 1'b0;
    end else if (coef_done) begin
      active_set_q <= ~active_set_q;
    end
  end

  // Error counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_bad_q <= 12'd0;
      count_refused_q <= 12'd0;
    end else begin
      if (packet_bad & ~&count_bad_q) begin
        count_bad_q <= count_bad_q + 12'd1;
      end
      if (coef_refused & ~&count_refused_q) begin
        count_refused_q <= count_refused_q + 12'd1;
      end
    end
  end

  // Open the table clock for a stored beat
  assign cfg_enable = gate_rst | store_filter | store_reference;

  // Coefficient sets
  // Only the inactive set is written, filter taps from the header and
  // reference taps from the payload beat.
  always_ff @(posedge cfg_gclk) begin
    if (rst) begin
      coef_mf0 <= '0;
      coef_mf1 <= '0;
      coef_ref0 <= '0;
      coef_ref1 <= '0;
    end else begin
      if (store_filter & active_set_q) begin
        coef_mf0 <= config_data[95:32];
      end
      if (store_filter & ~active_set_q) begin
        coef_mf1 <= config_data[95:32];
      end
      if (store_reference & active_set_q) begin
        coef_ref0 <= config_data[2*CORR_SPAN-1:0];
      end
      if (store_reference & ~active_set_q) begin
        coef_ref1 <= config_data[2*CORR_SPAN-1:0];
      end
    end
  end

  // Requests to the plan and output
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      load_valid <= 1'b0;
      status_request <= 1'b0;
    end else begin
      entry_valid <= at_header & header_good & is_plan;
      load_valid <= at_header & header_good & is_counter_load;
      status_request <= at_header & header_good & is_status;
    end
  end

  // Request payloads
  always_ff @(posedge clk) begin
    if (at_header) begin
      entry_carrier <= config_data[35:32];
      entry_length <= header_burst_length;
      entry_tick <= config_data[95:64];
      load_value <= config_data[63:32];
    end
  end

  assign active_set = active_set_q;
  assign count_bad = count_bad_q;
  assign count_refused_coef = count_refused_q;

endmodule
