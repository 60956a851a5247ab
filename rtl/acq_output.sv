// Output stream master

module acq_output #(
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         desc_accept,
  input  logic [3:0]   desc_carrier,
  input  logic [63:0]  desc_data,
  output logic         desc_busy,

  input  logic         sym_valid,
  input  logic [55:0]  sym_data,
  input  logic [3:0]   sym_carrier,
  input  logic         sym_end,

  output logic [3:0]   trailer_carrier,
  input  logic [63:0]  trailer_beat,
  input  logic         trailer_ready,
  output logic         trailer_push,

  input  logic         status_request,
  input  logic [11:0]  count_bad,
  input  logic [11:0]  count_refused_plan,
  input  logic [11:0]  count_refused_coef,
  input  logic [11:0]  count_dropped,
  // The status beat carries the counter's low half.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  slot_count,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         credit_return,
  output logic         busy,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tid,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast
);

  localparam int INDEX_WIDTH = acq_pkg::ceil_log2(OUTPUT_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(OUTPUT_DEPTH - 1);
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_SAMPLES = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // Beat queue on the datapath clock
  logic [63:0]            queue_data_q [OUTPUT_DEPTH];
  logic [3:0]             queue_id_q [OUTPUT_DEPTH];
  logic [1:0]             queue_kind_q [OUTPUT_DEPTH];
  logic [INDEX_WIDTH-1:0] queue_write_q;
  logic [INDEX_WIDTH-1:0] queue_read_q;
  logic [INDEX_WIDTH:0]   queue_count_q;
  logic                   desc_pending_q;
  logic [3:0]             desc_carrier_q;
  logic [63:0]            desc_data_q;
  logic                   trailer_pending_q;
  logic [3:0]             trailer_carrier_q;
  logic                   credit_return_q;

  // Pin register and status requests on the free-running clock
  logic                   tvalid_q;
  logic [63:0]            tdata_q;
  logic [3:0]             tid_q;
  logic [1:0]             tuser_q;
  logic                   tlast_q;
  logic [3:0]             status_pending_q;

  logic                   push;
  logic [63:0]            push_data;
  logic [3:0]             push_id;
  logic [1:0]             push_kind;
  logic                   push_trailer;
  logic                   push_desc;
  logic                   pin_free;
  logic                   send_status;
  logic                   pop;
  logic                   queue_empty;
  logic [63:0]            status_beat;
  logic [INDEX_WIDTH-1:0] write_next;
  logic [INDEX_WIDTH-1:0] read_next;

  // Sign-extend a filter output
  function automatic logic [15:0] widen(input logic [13:0] value);
    return {{2{value[13]}}, value};
  endfunction

  // Choose the beat to queue
  // Samples come from the pipeline and cannot wait, so a trailer or a
  // descriptor waits for a cycle without one. Every pass-two segment starts
  // with four lead pairs that give such cycles.
  assign push_trailer = ~sym_valid & trailer_pending_q & trailer_ready;
  assign push_desc = ~sym_valid & ~push_trailer & desc_pending_q;
  assign push = sym_valid | push_trailer | push_desc;

  always_comb begin
    if (sym_valid) begin
      push_data = {widen(sym_data[55:42]), widen(sym_data[41:28]), widen(sym_data[27:14]), widen(sym_data[13:0])};
      push_id = sym_carrier;
      push_kind = KIND_SAMPLES;
    end else if (push_trailer) begin
      push_data = trailer_beat;
      push_id = trailer_carrier_q;
      push_kind = KIND_TRAILER;
    end else begin
      push_data = desc_data_q;
      push_id = desc_carrier_q;
      push_kind = KIND_DESCRIPTOR;
    end
  end

  // Pending descriptor and trailer
  always_ff @(posedge gclk) begin
    if (rst) begin
      desc_pending_q <= 1'b0;
      trailer_pending_q <= 1'b0;
    end else begin
      if (desc_accept) begin
        desc_pending_q <= 1'b1;
      end else if (push_desc) begin
        desc_pending_q <= 1'b0;
      end
      if (sym_valid & sym_end) begin
        trailer_pending_q <= 1'b1;
      end else if (push_trailer) begin
        trailer_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (desc_accept) begin
      desc_carrier_q <= desc_carrier;
      desc_data_q <= desc_data;
    end
    if (sym_valid & sym_end) begin
      trailer_carrier_q <= sym_carrier;
    end
  end

  // Beat queue
  // The reader's credits keep the queue from overflowing. The depth need not
  // be a power of two, so the pointers wrap explicitly.
  assign write_next = (queue_write_q == LAST_INDEX) ? '0 : queue_write_q + INDEX_WIDTH'(1);
  assign read_next = (queue_read_q == LAST_INDEX) ? '0 : queue_read_q + INDEX_WIDTH'(1);

  always_ff @(posedge gclk) begin
    if (push) begin
      queue_data_q[queue_write_q] <= push_data;
      queue_id_q[queue_write_q] <= push_id;
      queue_kind_q[queue_write_q] <= push_kind;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      credit_return_q <= 1'b0;
    end else begin
      if (push) begin
        queue_write_q <= write_next;
      end
      if (pop) begin
        queue_read_q <= read_next;
      end
      queue_count_q <= queue_count_q + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
      credit_return_q <= pop;
    end
  end

  // Status beat
  assign status_beat = {slot_count[15:0], count_dropped, count_refused_coef, count_refused_plan, count_bad};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending_q <= 4'd0;
    end else if (status_request & ~send_status & (status_pending_q != 4'hF)) begin
      status_pending_q <= status_pending_q + 4'd1;
    end else if (send_status & ~status_request) begin
      status_pending_q <= status_pending_q - 4'd1;
    end
  end

  // Load the pin register
  // A status beat goes ahead of queued beats, because its order against
  // burst beats is free. A beat pushed into an empty queue goes to the pin
  // register in the same cycle, so its entry is written and read at once.
  assign pin_free = ~tvalid_q | m_axis_tready;
  assign send_status = pin_free & (status_pending_q != 4'd0);
  assign queue_empty = queue_count_q == '0;
  assign pop = pin_free & ~send_status & (~queue_empty | push);

  // The side-band pins have a reset, so no control pin is unknown before
  // the first beat; the data pins have none.
  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q <= 1'b0;
      tid_q <= 4'd0;
      tuser_q <= KIND_DESCRIPTOR;
      tlast_q <= 1'b0;
    end else begin
      if (pin_free) begin
        tvalid_q <= send_status | pop;
      end
      if (send_status) begin
        tid_q <= 4'd0;
        tuser_q <= KIND_STATUS;
        tlast_q <= 1'b1;
      end else if (pop & queue_empty) begin
        tid_q <= push_id;
        tuser_q <= push_kind;
        tlast_q <= push_kind == KIND_TRAILER;
      end else if (pop) begin
        tid_q <= queue_id_q[queue_read_q];
        tuser_q <= queue_kind_q[queue_read_q];
        tlast_q <= queue_kind_q[queue_read_q] == KIND_TRAILER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_status) begin
      tdata_q <= status_beat;
    end else if (pop & queue_empty) begin
      tdata_q <= push_data;
    end else if (pop) begin
      tdata_q <= queue_data_q[queue_read_q];
    end
  end

  assign desc_busy = desc_pending_q;
  assign trailer_carrier = trailer_carrier_q;
  assign trailer_push = push_trailer;
  assign credit_return = credit_return_q;
  assign busy = (queue_count_q != '0) | desc_pending_q | trailer_pending_q | credit_return_q;
  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tdata = tdata_q;
  assign m_axis_tid = tid_q;
  assign m_axis_tuser = tuser_q;
  assign m_axis_tlast = tlast_q;

endmodule
