module dedisp #(
  parameter int FINE_LANES = 24
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int COARSE_DMS = 8;

  logic                     rst_core_sync_n;
  logic                     rst_cfg_sync_n;

  logic                     core_req;
  logic                     core_we;
  logic [7:0]               core_addr;
  logic [31:0]              core_wdata;
  logic                     core_done;
  logic [31:0]              core_rdata;

  logic                     run;
  logic                     running;
  logic                     warmup;
  logic                     set_delay;
  logic                     set_framing;
  logic [31:0]              spectra;
  logic                     step_we;
  logic [2:0]               step_sel;
  logic [15:0]              step_wdata;
  logic [8*16-1:0]          steps;
  logic                     slope_we;
  logic                     slope_re;
  logic [7:0]               slope_addr;
  logic [15:0]              slope_wdata;
  logic [15:0]              slope_rdata;

  logic [7:0]               next_group;
  logic                     spectrum_accepted;
  logic                     group_written;
  logic                     input_stopped;
  logic                     run_start;
  logic                     history_allow;
  logic                     history_write;
  logic [1:0]               history_group;
  logic [1:0]               history_byte;
  logic [5:0]               history_quad;
  logic [31:0]              history_data;

  logic                     slope_read_enable;
  logic [7:0]               slope_read_channel;
  logic                     history_read_enable;
  logic [7:0]               history_read_channel;
  logic [1:0]               history_read_pass;
  logic [95:0]              history_bytes;
  logic [31:0]              coarse_delays;
  logic                     stage1_enable;
  logic                     stage1_first;
  logic                     stage1_last;
  logic [8*52-1:0]          partials;
  logic                     partial_write_start;
  logic [2:0]               partial_write_subband;
  logic [3:0]               partial_write_pass;
  logic                     partial_pass_done;

  logic                     base_load;
  logic [2:0]               base_coarse;
  logic [2:0]               base_subband;
  logic                     fetch;
  logic [3:0]               fetch_pass;
  logic [2:0]               fetch_coarse;
  logic [2:0]               fetch_subband;
  logic [5:0]               window_base;
  logic [255:0]             window;
  logic [FINE_LANES*4-1:0]  fine_offsets;
  logic                     fine_enable;
  logic [1:0]               select_phase;
  logic                     select_clear;
  logic                     add_enable;
  logic [FINE_LANES*64-1:0] sums;
  logic                     handover;
  logic                     handover_last;
  logic                     holding_empty;
  logic                     output_idle;

  // resets
  dd_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  dd_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // register port
  dd_cfg_port u_cfg (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_sync_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  dd_regs #(
    .FINE_LANES (FINE_LANES)
  ) u_regs (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .core_req    (core_req),
    .core_we     (core_we),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_done   (core_done),
    .core_rdata  (core_rdata),
    .run         (run),
    .running     (running),
    .warmup      (warmup),
    .set_delay   (set_delay),
    .set_framing (set_framing),
    .spectra     (spectra),
    .step_we     (step_we),
    .step_sel    (step_sel),
    .step_wdata  (step_wdata),
    .steps       (steps),
    .slope_we    (slope_we),
    .slope_re    (slope_re),
    .slope_addr  (slope_addr),
    .slope_wdata (slope_wdata),
    .slope_rdata (slope_rdata)
  );

  // input
  dd_input_writer u_writer (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .run               (run),
    .run_start         (run_start),
    .running           (running),
    .history_allow     (history_allow),
    .next_group        (next_group),
    .history_write     (history_write),
    .history_group     (history_group),
    .history_byte      (history_byte),
    .history_quad      (history_quad),
    .history_data      (history_data),
    .spectrum_accepted (spectrum_accepted),
    .group_written     (group_written),
    .input_stopped     (input_stopped),
    .set_framing       (set_framing)
  );

  dd_channel_history u_history (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .write_enable  (history_write),
    .write_group   (history_group),
    .write_byte    (history_byte),
    .write_quad    (history_quad),
    .write_data    (history_data),
    .read_enable   (history_read_enable),
    .read_channel  (history_read_channel),
    .read_pass     (history_read_pass),
    .history_bytes (history_bytes)
  );

  // control
  dd_sequencer u_seq (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .run                   (run),
    .running               (running),
    .warmup                (warmup),
    .spectra               (spectra),
    .next_group            (next_group),
    .spectrum_accepted     (spectrum_accepted),
    .group_written         (group_written),
    .input_stopped         (input_stopped),
    .run_start             (run_start),
    .history_allow         (history_allow),
    .slope_read_enable     (slope_read_enable),
    .slope_read_channel    (slope_read_channel),
    .history_read_enable   (history_read_enable),
    .history_read_channel  (history_read_channel),
    .history_read_pass     (history_read_pass),
    .stage1_enable         (stage1_enable),
    .stage1_first          (stage1_first),
    .stage1_last           (stage1_last),
    .partial_write_start   (partial_write_start),
    .partial_write_subband (partial_write_subband),
    .partial_write_pass    (partial_write_pass),
    .partial_pass_done     (partial_pass_done),
    .base_load             (base_load),
    .base_coarse           (base_coarse),
    .base_subband          (base_subband),
    .fetch                 (fetch),
    .fetch_pass            (fetch_pass),
    .fetch_coarse          (fetch_coarse),
    .fetch_subband         (fetch_subband),
    .fine_enable           (fine_enable),
    .select_phase          (select_phase),
    .select_clear          (select_clear),
    .add_enable            (add_enable),
    .handover              (handover),
    .handover_last         (handover_last),
    .holding_empty         (holding_empty),
    .output_idle           (output_idle)
  );

  dd_delay_gen #(
    .FINE_LANES (FINE_LANES)
  ) u_delay (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .step_we            (step_we),
    .step_sel           (step_sel),
    .step_wdata         (step_wdata),
    .steps              (steps),
    .slope_we           (slope_we),
    .slope_re           (slope_re),
    .slope_addr         (slope_addr),
    .slope_wdata        (slope_wdata),
    .slope_rdata        (slope_rdata),
    .slope_read_enable  (slope_read_enable),
    .slope_read_channel (slope_read_channel),
    .coarse_delays      (coarse_delays),
    .base_load          (base_load),
    .base_coarse        (base_coarse),
    .base_subband       (base_subband),
    .fetch              (fetch),
    .window_base        (window_base),
    .fine_offsets       (fine_offsets),
    .set_delay          (set_delay)
  );

  // stage 1
  generate
    for (genvar c = 0; c < COARSE_DMS; c++) begin : g_stage1
      logic gclk;

      dd_clock_gate u_gate (
        .clk     (clk_core),
        .enable  (stage1_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      dd_stage1_lane u_lane (
        .clk           (gclk),
        .history_bytes (history_bytes),
        .coarse_delay  (coarse_delays[4*c +: 4]),
        .first         (stage1_first),
        .last          (stage1_last),
        .partials      (partials[52*c +: 52])
      );
    end
  endgenerate

  dd_partial_buffer u_partial (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .write_start     (partial_write_start),
    .write_subband   (partial_write_subband),
    .write_pass      (partial_write_pass),
    .partials        (partials),
    .write_pass_done (partial_pass_done),
    .read_start      (fetch),
    .read_pass       (fetch_pass),
    .read_coarse     (fetch_coarse),
    .read_subband    (fetch_subband),
    .read_base       (window_base),
    .window          (window)
  );

  // stage 2
  generate
    for (genvar f = 0; f < FINE_LANES; f++) begin : g_fine
      logic gclk;

      dd_clock_gate u_gate (
        .clk     (clk_core),
        .enable  (fine_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      dd_fine_lane u_lane (
        .clk          (gclk),
        .window       (window),
        .offset       (fine_offsets[4*f +: 4]),
        .select_phase (select_phase),
        .select_clear (select_clear),
        .add_enable   (add_enable),
        .sums         (sums[64*f +: 64])
      );
    end
  endgenerate

  dd_output #(
    .FINE_LANES (FINE_LANES)
  ) u_output (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .handover      (handover),
    .handover_last (handover_last),
    .sums          (sums),
    .holding_empty (holding_empty),
    .idle          (output_idle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // tied low until scan insertion
  assign scan_out = '0;

endmodule
