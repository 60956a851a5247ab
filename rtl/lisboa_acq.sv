// Burst acquisition slice

module lisboa_acq #(
  parameter int CORR_SPAN = acq_pkg::CORR_SPAN
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ncr_ref,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tid,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import acq_pkg::TAG_WIDTH;
  import acq_pkg::SUM_WIDTH;
  import acq_pkg::TRL_WIDTH;
  import acq_pkg::power_width;

  localparam int POWER_WIDTH = power_width(CORR_SPAN);
  // Output queue depth
  // A credit comes back DP_LATENCY + 4 cycles after its pair is issued, so
  // that many pairs are in flight at full rate. One entry each is added for
  // a descriptor, a trailer and the reader's decision cycle.
  localparam int OUTPUT_DEPTH = acq_pkg::DP_LATENCY + 7;

  // Reset and clocks
  logic                   rst_sync_n;
  logic                   reset_stage_a;
  logic [1:0]             reset_stage_b;
  logic                   tready_q;
  logic                   rst;
  logic                   gate_rst;
  logic                   dp_enable;
  logic                   wr_enable;
  logic                   cfg_enable;
  logic                   ctl_enable;
  logic                   dp_gclk;
  logic                   wr_gclk;
  logic                   cfg_gclk;
  logic                   ctl_gclk;
  logic                   plan_work;
  logic                   buffer_work;
  logic                   sched_work;
  logic                   ctl_work_q;

  // Ingest
  logic                   sample_valid;
  logic [3:0]             sample_carrier;
  logic [15:0]            sample_select;
  logic                   config_valid;
  logic                   config_last;
  logic [127:0]           beat_data;

  // Configuration and plan
  logic                   active_set;
  logic [1:0]             set_busy;
  logic [63:0]            coef_mf0;
  logic [63:0]            coef_mf1;
  logic [2*CORR_SPAN-1:0] coef_ref0;
  logic [2*CORR_SPAN-1:0] coef_ref1;
  logic                   entry_valid;
  logic [3:0]             entry_carrier;
  logic [8:0]             entry_length;
  logic [31:0]            entry_tick;
  logic                   load_valid;
  logic [31:0]            load_value;
  logic                   status_request;
  logic [11:0]            count_bad;
  logic [11:0]            count_refused_plan;
  logic [11:0]            count_refused_coef;
  logic [11:0]            count_dropped;
  logic [15:0]            open_valid;
  logic [143:0]           open_length;
  logic [31:0]            open_tick;
  logic [31:0]            slot_count;

  // Buffer
  logic                   close_valid;
  logic [3:0]             close_carrier;
  logic [7:0]             close_start_word;
  logic [8:0]             close_length;
  logic                   close_set;
  logic [31:0]            close_tick;
  logic [3:0]             close_drops;
  logic                   abort_valid;
  logic [3:0]             abort_carrier;
  logic [127:0]           wr_count;
  logic [15:0]            floor_valid;
  logic [127:0]           floor_word;
  logic                   retire_valid;
  logic [3:0]             retire_carrier;
  logic                   rd_valid;
  logic                   rd_pending;
  logic [3:0]             rd_carrier;
  logic [7:0]             rd_word;
  logic                   rd_ready;
  logic                   rd_data_valid;
  logic [127:0]           rd_data;

  // Scheduler and reader
  logic                   seg_valid;
  logic                   seg_ready;
  logic [3:0]             seg_carrier;
  logic                   seg_pass2;
  logic                   seg_set;
  logic                   seg_first;
  logic [7:0]             seg_word;
  logic [2:0]             seg_offset;
  logic [8:0]             seg_pairs;
  logic [23:0]            seg_phase;
  logic [23:0]            seg_step;
  logic [63:0]            seg_descriptor;
  logic                   report_valid;
  logic [3:0]             report_carrier;
  logic                   report_finished;
  logic [7:0]             report_word;
  logic [2:0]             report_offset;
  logic [8:0]             report_pairs;
  logic [23:0]            report_phase;
  logic [7:0]             report_threshold;
  logic                   sched_busy;
  logic                   reader_busy;

  // Datapath
  logic                   pair_valid;
  logic [31:0]            pair_data;
  logic                   pair_first;
  logic                   pair_pass2;
  logic                   pair_set;
  logic                   pair_keep;
  logic                   pair_corr;
  logic                   pair_last;
  logic                   pair_end;
  logic [3:0]             pair_carrier;
  logic [23:0]            nco_phase;
  logic [23:0]            nco_step;
  logic                   nco_valid;
  logic [TAG_WIDTH-1:0]   nco_tag;
  logic [31:0]            nco_data;
  logic [31:0]            nco_wave;
  logic                   dp_busy;
  logic                   rot_valid;
  logic [TAG_WIDTH-1:0]   rot_tag;
  logic [39:0]            rot_data;
  logic                   mf_valid;
  logic [TAG_WIDTH-1:0]   mf_tag;
  logic                   sym_valid;
  logic [55:0]            sym_data;
  logic [3:0]             sym_carrier;
  logic                   sym_end;
  logic                   corr_valid;
  logic                   corr_first;
  logic                   corr_last;
  logic [7:0]             corr_offset;
  logic [3:0]             corr_carrier;
  logic [8*SUM_WIDTH-1:0] corr_sums;
  logic [POWER_WIDTH-1:0] corr_power;
  logic                   trl_valid;
  logic [3:0]             trl_carrier;
  logic [TRL_WIDTH-1:0]   trl_i;
  logic [TRL_WIDTH-1:0]   trl_q;
  logic                   peak_valid;
  logic [7:0]             peak_offset;
  logic                   peak_phase;
  logic [3:0]             peak_carrier;
  logic [4*SUM_WIDTH-1:0] peak_sums;
  logic [POWER_WIDTH-1:0] peak_power;
  logic                   est_valid;
  logic [3:0]             est_carrier;
  logic [15:0]            est_theta_end;
  logic [15:0]            est_delta;
  logic [23:0]            est_step;
  logic [23:0]            est_start;
  logic [11:0]            est_amp;
  logic [7:0]             est_offset;
  logic                   est_phase;

  // Output
  logic                   desc_accept;
  logic                   desc_busy;
  logic [3:0]             trailer_carrier;
  logic [63:0]            trailer_beat;
  logic                   trailer_ready;
  logic                   trailer_push;
  logic                   credit_return;
  logic                   output_busy;

  // Reset synchronizer and reset pipeline
  acq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // These flops have no reset of their own. The two reset stages stay off
  // the scan chains; tready_q is scanned.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage_a <= rst_sync_n;
    reset_stage_b[0] <= reset_stage_a;
    tready_q <= reset_stage_a & reset_stage_b[0];
  end

  // Copy the last stage for the root gates' enables
  // The root gates are clocked about 500 ps ahead of the registers, and
  // through the buffers of the whole design's reset net their enables missed
  // setup after the clock tree in run r11. The copy drives only the reset
  // terms of those enables. Both stages are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage_b[1] <= reset_stage_a;
  end

  assign rst = ~reset_stage_b[0];
  assign gate_rst = ~reset_stage_b[1];
  assign s_axis_tready = tready_q;

  // Root clock gates
  // The datapath branch runs while a segment waits or runs, while pairs
  // drain through the datapath and the estimator, and while output beats
  // are pending.
  assign dp_enable = gate_rst | sched_busy | reader_busy | dp_busy | output_busy;

  acq_clock_gate u_gate_dp (
    .clk       (clk),
    .enable    (dp_enable),
    .scan_en   (scan_en),
    .gated_clk (dp_gclk)
  );

  acq_clock_gate u_gate_wr (
    .clk       (clk),
    .enable    (wr_enable),
    .scan_en   (scan_en),
    .gated_clk (wr_gclk)
  );

  acq_clock_gate u_gate_cfg (
    .clk       (clk),
    .enable    (cfg_enable),
    .scan_en   (scan_en),
    .gated_clk (cfg_gclk)
  );

  // Control branch: the scheduler, the plan's queues and check stage, and
  // the buffer's carrier state, records and events. These stand still in
  // idle. A new plan entry opens the gate at once, and the registered work
  // flag keeps it open from the next cycle until every queue, record,
  // context and event has cleared. The flag also follows the datapath, whose
  // estimate, report and trailer events land in the scheduler.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_work_q <= 1'b0;
    end else begin
      ctl_work_q <= entry_valid | plan_work | buffer_work | sched_work | reader_busy | dp_busy | output_busy;
    end
  end

  assign ctl_enable = gate_rst | entry_valid | ctl_work_q;

  acq_clock_gate u_gate_ctl (
    .clk       (clk),
    .enable    (ctl_enable),
    .scan_en   (scan_en),
    .gated_clk (ctl_gclk)
  );

  // Input stream
  acq_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (tready_q),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_select  (sample_select),
    .config_valid   (config_valid),
    .config_last    (config_last),
    .beat_data      (beat_data)
  );

  acq_config #(
    .CORR_SPAN (CORR_SPAN)
  ) u_config (
    .clk                (clk),
    .cfg_gclk           (cfg_gclk),
    .rst                (rst),
    .gate_rst           (gate_rst),
    .config_valid       (config_valid),
    .config_last        (config_last),
    .config_data        (beat_data[95:0]),
    .set_busy           (set_busy),
    .cfg_enable         (cfg_enable),
    .active_set         (active_set),
    .coef_mf0           (coef_mf0),
    .coef_mf1           (coef_mf1),
    .coef_ref0          (coef_ref0),
    .coef_ref1          (coef_ref1),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_length       (entry_length),
    .entry_tick         (entry_tick),
    .load_valid         (load_valid),
    .load_value         (load_value),
    .status_request     (status_request),
    .count_bad          (count_bad),
    .count_refused_coef (count_refused_coef)
  );

  acq_plan u_plan (
    .clk                (clk),
    .gclk               (ctl_gclk),
    .rst                (rst),
    .ncr_ref            (ncr_ref),
    .entry_valid        (entry_valid),
    .entry_carrier      (entry_carrier),
    .entry_length       (entry_length),
    .entry_tick         (entry_tick),
    .load_valid         (load_valid),
    .load_value         (load_value),
    .open_valid         (open_valid),
    .open_length        (open_length),
    .open_tick          (open_tick),
    .slot_count         (slot_count),
    .count_refused_plan (count_refused_plan),
    .work               (plan_work)
  );

  // Burst buffer
  acq_buffer #(
    .CORR_SPAN (CORR_SPAN)
  ) u_buffer (
    .clk              (clk),
    .ctl_gclk         (ctl_gclk),
    .wr_gclk          (wr_gclk),
    .rst              (rst),
    .gate_rst         (gate_rst),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_carrier   (sample_carrier),
    .sample_select    (sample_select),
    .sample_data      (beat_data),
    .open_valid       (open_valid),
    .open_length      (open_length),
    .open_tick        (open_tick),
    .active_set       (active_set),
    .set_busy         (set_busy),
    .close_valid      (close_valid),
    .close_carrier    (close_carrier),
    .close_start_word (close_start_word),
    .close_length     (close_length),
    .close_set        (close_set),
    .close_tick       (close_tick),
    .close_drops      (close_drops),
    .abort_valid      (abort_valid),
    .abort_carrier    (abort_carrier),
    .wr_count         (wr_count),
    .floor_valid      (floor_valid),
    .floor_word       (floor_word),
    .retire_valid     (retire_valid),
    .retire_carrier   (retire_carrier),
    .rd_valid         (rd_valid),
    .rd_pending       (rd_pending),
    .rd_carrier       (rd_carrier),
    .rd_word          (rd_word),
    .rd_ready         (rd_ready),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .count_dropped    (count_dropped),
    .wr_enable        (wr_enable),
    .work             (buffer_work)
  );

  // Jobs
  acq_sched #(
    .CORR_SPAN (CORR_SPAN)
  ) u_sched (
    .clk              (ctl_gclk),
    .rst              (rst),
    .close_valid      (close_valid),
    .close_carrier    (close_carrier),
    .close_start_word (close_start_word),
    .close_length     (close_length),
    .close_set        (close_set),
    .close_tick       (close_tick),
    .close_drops      (close_drops),
    .abort_valid      (abort_valid),
    .abort_carrier    (abort_carrier),
    .wr_count         (wr_count),
    .floor_valid      (floor_valid),
    .floor_word       (floor_word),
    .retire_valid     (retire_valid),
    .retire_carrier   (retire_carrier),
    .est_valid        (est_valid),
    .est_carrier      (est_carrier),
    .est_theta_end    (est_theta_end),
    .est_delta        (est_delta),
    .est_step         (est_step),
    .est_start        (est_start),
    .est_amp          (est_amp),
    .est_offset       (est_offset),
    .est_phase        (est_phase),
    .trl_valid        (trl_valid),
    .trl_carrier      (trl_carrier),
    .trl_i            (trl_i),
    .trl_q            (trl_q),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_carrier      (seg_carrier),
    .seg_pass2        (seg_pass2),
    .seg_set          (seg_set),
    .seg_first        (seg_first),
    .seg_word         (seg_word),
    .seg_offset       (seg_offset),
    .seg_pairs        (seg_pairs),
    .seg_phase        (seg_phase),
    .seg_step         (seg_step),
    .seg_descriptor   (seg_descriptor),
    .report_valid     (report_valid),
    .report_carrier   (report_carrier),
    .report_finished  (report_finished),
    .report_word      (report_word),
    .report_offset    (report_offset),
    .report_pairs     (report_pairs),
    .report_phase     (report_phase),
    .report_threshold (report_threshold),
    .trailer_carrier  (trailer_carrier),
    .trailer_beat     (trailer_beat),
    .trailer_ready    (trailer_ready),
    .trailer_push     (trailer_push),
    .busy             (sched_busy),
    .work             (sched_work)
  );

  acq_reader #(
    .CORR_SPAN    (CORR_SPAN),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_reader (
    .clk              (dp_gclk),
    .rst              (rst),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_carrier      (seg_carrier),
    .seg_pass2        (seg_pass2),
    .seg_set          (seg_set),
    .seg_first        (seg_first),
    .seg_word         (seg_word),
    .seg_offset       (seg_offset),
    .seg_pairs        (seg_pairs),
    .seg_phase        (seg_phase),
    .seg_step         (seg_step),
    .report_valid     (report_valid),
    .report_carrier   (report_carrier),
    .report_finished  (report_finished),
    .report_word      (report_word),
    .report_offset    (report_offset),
    .report_pairs     (report_pairs),
    .report_phase     (report_phase),
    .report_threshold (report_threshold),
    .wr_count         (wr_count),
    .rd_valid         (rd_valid),
    .rd_pending       (rd_pending),
    .rd_carrier       (rd_carrier),
    .rd_word          (rd_word),
    .rd_ready         (rd_ready),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_first       (pair_first),
    .pair_pass2       (pair_pass2),
    .pair_set         (pair_set),
    .pair_keep        (pair_keep),
    .pair_corr        (pair_corr),
    .pair_last        (pair_last),
    .pair_end         (pair_end),
    .pair_carrier     (pair_carrier),
    .nco_phase        (nco_phase),
    .nco_step         (nco_step),
    .credit_return    (credit_return),
    .desc_busy        (desc_busy),
    .trailer_push     (trailer_push),
    .desc_accept      (desc_accept),
    .busy             (reader_busy)
  );

  // Datapath
  acq_nco u_nco (
    .clk          (dp_gclk),
    .rst          (rst),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_first   (pair_first),
    .pair_pass2   (pair_pass2),
    .pair_set     (pair_set),
    .pair_keep    (pair_keep),
    .pair_corr    (pair_corr),
    .pair_last    (pair_last),
    .pair_end     (pair_end),
    .pair_carrier (pair_carrier),
    .nco_phase    (nco_phase),
    .nco_step     (nco_step),
    .nco_valid    (nco_valid),
    .nco_tag      (nco_tag),
    .nco_data     (nco_data),
    .nco_wave     (nco_wave),
    .dp_busy      (dp_busy)
  );

  acq_derotator u_derotator (
    .clk       (dp_gclk),
    .rst       (rst),
    .nco_valid (nco_valid),
    .nco_tag   (nco_tag),
    .nco_data  (nco_data),
    .nco_wave  (nco_wave),
    .rot_valid (rot_valid),
    .rot_tag   (rot_tag),
    .rot_data  (rot_data)
  );

  acq_mf u_mf (
    .clk         (dp_gclk),
    .rst         (rst),
    .rot_valid   (rot_valid),
    .rot_tag     (rot_tag),
    .rot_data    (rot_data),
    .coef_mf0    (coef_mf0),
    .coef_mf1    (coef_mf1),
    .mf_valid    (mf_valid),
    .mf_tag      (mf_tag),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_carrier (sym_carrier),
    .sym_end     (sym_end)
  );

  acq_corr #(
    .CORR_SPAN (CORR_SPAN)
  ) u_corr (
    .clk          (dp_gclk),
    .rst          (rst),
    .mf_valid     (mf_valid),
    .mf_tag       (mf_tag),
    .sym_data     (sym_data),
    .coef_ref0    (coef_ref0),
    .coef_ref1    (coef_ref1),
    .corr_valid   (corr_valid),
    .corr_first   (corr_first),
    .corr_last    (corr_last),
    .corr_offset  (corr_offset),
    .corr_carrier (corr_carrier),
    .corr_sums    (corr_sums),
    .corr_power   (corr_power),
    .trl_valid    (trl_valid),
    .trl_carrier  (trl_carrier),
    .trl_i        (trl_i),
    .trl_q        (trl_q)
  );

  acq_peak #(
    .CORR_SPAN (CORR_SPAN)
  ) u_peak (
    .clk          (dp_gclk),
    .rst          (rst),
    .corr_valid   (corr_valid),
    .corr_first   (corr_first),
    .corr_last    (corr_last),
    .corr_offset  (corr_offset),
    .corr_carrier (corr_carrier),
    .corr_sums    (corr_sums),
    .corr_power   (corr_power),
    .peak_valid   (peak_valid),
    .peak_offset  (peak_offset),
    .peak_phase   (peak_phase),
    .peak_carrier (peak_carrier),
    .peak_sums    (peak_sums),
    .peak_power   (peak_power)
  );

  acq_estimator #(
    .CORR_SPAN (CORR_SPAN)
  ) u_estimator (
    .clk           (dp_gclk),
    .rst           (rst),
    .peak_valid    (peak_valid),
    .peak_offset   (peak_offset),
    .peak_phase    (peak_phase),
    .peak_carrier  (peak_carrier),
    .peak_sums     (peak_sums),
    .peak_power    (peak_power),
    .est_valid     (est_valid),
    .est_carrier   (est_carrier),
    .est_theta_end (est_theta_end),
    .est_delta     (est_delta),
    .est_step      (est_step),
    .est_start     (est_start),
    .est_amp       (est_amp),
    .est_offset    (est_offset),
    .est_phase     (est_phase)
  );

  // Output stream
  acq_output #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk                (clk),
    .gclk               (dp_gclk),
    .rst                (rst),
    .desc_accept        (desc_accept),
    .desc_carrier       (seg_carrier),
    .desc_data          (seg_descriptor),
    .desc_busy          (desc_busy),
    .sym_valid          (sym_valid),
    .sym_data           (sym_data),
    .sym_carrier        (sym_carrier),
    .sym_end            (sym_end),
    .trailer_carrier    (trailer_carrier),
    .trailer_beat       (trailer_beat),
    .trailer_ready      (trailer_ready),
    .trailer_push       (trailer_push),
    .status_request     (status_request),
    .count_bad          (count_bad),
    .count_refused_plan (count_refused_plan),
    .count_refused_coef (count_refused_coef),
    .count_dropped      (count_dropped),
    .slot_count         (slot_count),
    .credit_return      (credit_return),
    .busy               (output_busy),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tid         (m_axis_tid),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast)
  );

  assign scan_out = 16'd0;

endmodule
