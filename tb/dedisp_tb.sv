`include "dd_sync_jitter.svh"

module dedisp_tb;
  import dedisp_model_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam int ACCESS_LIMIT = 12;
  localparam int SUSTAINED_PERIOD = 64;
  localparam int LATENCY_BASE = 600;
  localparam int RECOVERY_CYCLES = 1024;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SPECTRA = 8'h03;
  localparam logic [7:0] ADDR_STEP = 8'h08;
  localparam logic [7:0] ADDR_SLOPE_INDEX = 8'h10;
  localparam logic [7:0] ADDR_SLOPE_DATA = 8'h11;

  localparam int RUNNING = 0;
  localparam int WARMUP = 1;
  localparam int DELAY = 4;
  localparam int REFUSED = 5;
  localparam int FRAMING = 6;
  localparam logic [31:0] STATUS_BITS = 32'h0000_0073;

  typedef enum int {
    PHASE_IDLE,
    PHASE_LIVE,
    PHASE_WINDING
  } phase_t;

  typedef enum int {
    CONTROL_NONE,
    CONTROL_SET,
    CONTROL_CLEAR
  } control_t;

  typedef enum int {
    REQUEST_CHECK,
    REQUEST_RAW,
    REQUEST_MAYBE,
    REQUEST_WRITE,
    REQUEST_BARE
  } request_t;

  typedef struct packed {
    logic known;
    logic prior;
    logic later;
    longint from;
    longint by;
  } sticky_t;

  // run selection
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real cfg_phase_ns;

  // pins
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  dedisp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dedisp_model model;
  int fine_lanes;
  logic [31:0] id_value;

  longint cycle;
  longint watchdog_limit;
  bit monitors_on;

  // bench view of the register file
  bit shadow_run;
  bit [15:0] shadow_step [SUBBANDS];
  bit [7:0] shadow_index;
  bit [15:0] shadow_slope [CHANNELS];
  bit slope_known [CHANNELS];
  sticky_t sticky [7];
  longint sticky_set_cycle [7];

  // run bookkeeping
  phase_t phase;
  bit run_live;
  bit status_loose;
  int run_id;
  int prior_run_spectra;
  longint clear_req;
  longint clear_ack;
  longint set_req;
  longint set_ack;
  control_t control_kind;
  longint warm_end_cycle;
  int continued_runs;
  int restarted_runs;

  // input monitor
  longint accept_cycle [$];
  longint input_last_cycle;
  bit input_seen;
  bit input_rate_check;
  longint boundary_cycle;
  longint spectrum_first_cycle;
  longint last_accept_cycle;
  longint first_accept_cycle;
  int spectra_total;
  int framing_events;
  event input_event;

  // source
  bit source_on;
  bit source_restart;
  bit source_reset_with_core;
  int source_idle_percent;
  int source_period;
  longint source_next_start;
  int source_limit;
  int source_beat;
  int source_length;
  bit source_marks;
  bit source_in_spectrum;
  int source_wait;
  int source_pause;
  int source_gaps [BEATS_PER_SPECTRUM];
  bit source_valid;
  logic [63:0] source_data;
  bit source_last;
  bit sink_ready;
  bit master_req;
  bit master_we;
  logic [7:0] master_addr;
  logic [31:0] master_wdata;
  int plan_length [$];
  bit plan_marks [$];

  // output monitor and sink
  int out_pass;
  int out_index;
  int out_beats;
  int passes_checked;
  int beats_checked;
  logic [127:0] prior_data;
  logic prior_last;
  bit prior_valid;
  bit prior_ready;
  int sink_ready_percent;
  int sink_hold_low;
  longint stall_last;
  longint latency_max;
  longint latency_limit;
  longint recover_from;
  longint recovered_max;
  int recovered_beats;
  longint first_beat_time_ps;

  // register port monitor
  bit monitor_req;
  bit monitor_ack;
  bit monitor_we;
  int monitor_wait;
  int monitor_acks;
  bit monitor_reset;
  logic [31:0] monitor_data;
  int core_reset_edges;
  int requests_seen;
  int acks_seen;
  int access_longest;

  // transfer record
  real cfg_done_time;
  longint xfer_req_cycle;
  longint xfer_ack_cycle;
  int xfer_req_run;
  int xfer_ack_run;
  int xfer_req_spectra;
  int xfer_ack_spectra;
  int xfer_ack_beats;
  bit xfer_ack_boundary;
  int xfer_cfg_cycles;
  real xfer_ack_time;
  real reset_assert_time;
  bit force_zero_gap;
  bit force_no_hold;
  event request_driven;

  // register requests from the tests; initialised here because the server starts at time 0
  int requests_posted = 0;
  int requests_served = 0;
  request_t request_kind;
  logic [7:0] request_address;
  logic [31:0] request_data;
  bit request_write;
  control_t request_control;
  logic [31:0] served_value;
  bit served_ack;

  // test state
  real last_accept_ns;
  bit [15:0] saved_steps [SUBBANDS];
  bit index_unknown;
  int sweep_low;
  int sweep_high;
  bit covered [int];
  int cfg_stride;
  longint cfg_edge_cycle;
  int steered_misses;
  int outcomes_before;
  int outcomes_after;
  int outcomes_dropped;
  int outcomes_performed;
  int outcomes_skipped;

  // failure
  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $realtime);
    $fatal(1, "%s", message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic real jitter_ns(real span);
    return (0.05 + $urandom_range(999, 0) / 1000.0 * (span - 0.1));
  endfunction

  // clocks
  task automatic run_core_clock();
    clk_core = 0;
    forever begin
      #(core_low_ns) clk_core = 1;
      #(core_high_ns) clk_core = 0;
    end
  endtask

  task automatic run_cfg_clock();
    clk_cfg = 0;
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1;
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 0;
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_limit)
      fail("watchdog expired");
  end

  always @(posedge clk_cfg)
    cfg_edge_cycle = cycle;

  // sticky status bits
  function automatic void sticky_settle(int b, bit value);
    sticky[b] = '{known: 1'b1, prior: value, later: value, from: NEVER, by: NEVER};
  endfunction

  function automatic void sticky_change(int b, bit value, longint from, longint by);
    if (value)
      sticky_set_cycle[b] = from;
    sticky[b].known = sticky[b].known && (sticky[b].by <= from || sticky[b].prior == sticky[b].later);
    sticky[b].prior = sticky[b].later;
    sticky[b].later = value;
    sticky[b].from = from;
    sticky[b].by = by;
  endfunction

  function automatic void sticky_close(int b, longint by);
    if (sticky[b].from != NEVER && sticky[b].by > by)
      sticky[b].by = by;
  endfunction

  function automatic bit sticky_ok(int b, bit value);
    if (xfer_ack_cycle < sticky[b].from)
      return !sticky[b].known || value == sticky[b].prior;
    if (xfer_req_cycle >= sticky[b].by)
      return value == sticky[b].later;
    return !sticky[b].known || value == sticky[b].prior || value == sticky[b].later;
  endfunction

  // runs in the model
  function automatic void model_configure();
    foreach (shadow_slope[ch]) begin
      if (!slope_known[ch])
        fail($sformatf("bench error: slope %0d was never written", ch));
      model.slope[ch] = shadow_slope[ch];
    end
    foreach (shadow_step[s])
      model.step[s] = shadow_step[s];
    model.configure();
  endfunction

  function automatic bit run_output_complete();
    int last_pass;
    last_pass = model.passes_complete() > WARMUP_PASSES ? model.passes_complete() : WARMUP_PASSES;
    return out_index == 0 && out_pass == last_pass;
  endfunction

  function automatic int beats_remaining();
    return model.emitted_passes() * model.beats_per_pass() - out_beats;
  endfunction

  function automatic void begin_model_run();
    prior_run_spectra = model.spectra;
    model_configure();
    model.start_run();
    run_id++;
    run_live = 1;
    out_pass = WARMUP_PASSES;
    out_index = 0;
    out_beats = 0;
    accept_cycle.delete();
    warm_end_cycle = NEVER;
    clear_req = NEVER;
    clear_ack = NEVER;
    set_req = NEVER;
    set_ack = NEVER;
    first_accept_cycle = NEVER;
  endfunction

  function automatic void end_model_run();
    if (!run_output_complete())
      fail($sformatf("run ended at pass %0d beat %0d, expected %0d passes", out_pass, out_index,
                     model.passes_complete()));
    run_live = 0;
    phase = PHASE_IDLE;
    status_loose = 0;
    clear_req = NEVER;
    clear_ack = NEVER;
    set_req = NEVER;
    set_ack = NEVER;
  endfunction

  // input side
  function automatic void boundary_decision(longint gap);
    bit may_continue;
    bit may_stop;

    if (!run_live)
      fail("beat accepted while no run was started");
    if (clear_req == NEVER)
      return;

    may_continue = boundary_cycle < clear_ack + 2 || (set_req != NEVER && cycle > set_req);
    may_stop = clear_req < boundary_cycle + 4 && (set_req == NEVER || set_ack > boundary_cycle - 2);

    if (gap <= 16 || set_req == NEVER) begin
      if (!may_continue)
        fail($sformatf("spectrum started %0d cycles after its boundary although RUN was cleared (clear acknowledged at %0d, boundary %0d)",
                       gap, clear_ack, boundary_cycle));
      if (set_req != NEVER) begin
        clear_req = NEVER;
        clear_ack = NEVER;
        set_req = NEVER;
        set_ack = NEVER;
        phase = PHASE_LIVE;
        status_loose = 0;
        continued_runs++;
      end
    end else begin
      if (!may_stop)
        fail($sformatf("input stopped at boundary %0d although RUN was set again before it (set acknowledged at %0d)",
                       boundary_cycle, set_ack));
      if (cycle <= set_req)
        fail("new run started before RUN was set");
      if (!run_output_complete())
        fail($sformatf("new run started at pass %0d beat %0d of the last one, expected %0d passes", out_pass,
                       out_index, model.passes_complete()));
      begin_model_run();
      phase = PHASE_LIVE;
      status_loose = 0;
      restarted_runs++;
    end
  endfunction

  function automatic void input_beat(logic [63:0] data, bit last);
    beat_outcome_t outcome;
    longint gap;

    if (!rst_core_n)
      fail("beat accepted in core reset");
    gap = cycle - input_last_cycle;
    if (input_seen && gap < 2)
      fail("two input beats taken in consecutive cycles");
    if (input_rate_check && input_seen && gap != 2)
      fail($sformatf("input beat taken %0d cycles after the last one at the sustained rate", gap));
    input_last_cycle = cycle;
    input_seen = 1;

    if (model.at_boundary()) begin
      boundary_decision(gap);
      spectrum_first_cycle = cycle;
    end else if (!run_live) begin
      fail("beat accepted outside a run");
    end

    outcome = model.take_beat(data, last);
    case (outcome)
      SPECTRUM_DONE: begin
        accept_cycle.push_back(cycle);
        last_accept_cycle = cycle;
        if (first_accept_cycle == NEVER)
          first_accept_cycle = cycle;
        boundary_cycle = cycle;
        spectra_total++;
        if (model.spectra == SAMPLES_PER_PASS && model.any_clamp())
          sticky_change(DELAY, 1, cycle, NEVER);
      end
      EARLY_LAST: begin
        framing_events++;
        boundary_cycle = cycle;
        sticky_change(FRAMING, 1, cycle, cycle + 8);
      end
      MISSING_LAST: begin
        framing_events++;
        sticky_change(FRAMING, 1, cycle, cycle + 8);
      end
      BEAT_DISCARDED: begin
        if (last)
          boundary_cycle = cycle;
      end
      default: ;
    endcase
    -> input_event;
  endfunction

  function automatic void source_idle();
    source_valid = 0;
    source_data = {$urandom, $urandom};
    source_last = $urandom_range(1, 0);
  endfunction

  function automatic void source_step(bit taken);
    if (taken) begin
      source_beat++;
      if (source_beat == source_length) begin
        source_beat = 0;
        source_in_spectrum = 0;
      end else begin
        source_wait = source_gaps[source_beat];
      end
    end

    if (source_restart) begin
      source_beat = 0;
      source_in_spectrum = 0;
      if (!rst_core_n) begin
        source_idle();
        return;
      end
      source_restart = 0;
    end else if (source_valid && !taken) begin
      return;
    end

    if (!source_on) begin
      source_idle();
      return;
    end

    if (!source_in_spectrum) begin
      if (source_limit == 0 || (source_period > 0 && cycle + 1 < source_next_start)) begin
        source_idle();
        return;
      end
      if (source_pause > 0) begin
        source_pause--;
        source_idle();
        return;
      end
      if (plan_length.size() > 0) begin
        source_length = plan_length.pop_front();
        source_marks = plan_marks.pop_front();
      end else begin
        source_length = BEATS_PER_SPECTRUM;
        source_marks = 1;
      end
      source_in_spectrum = 1;
      source_wait = 0;
      if (source_limit > 0)
        source_limit--;
      if (source_period > 0)
        source_next_start += source_period;
    end

    if (source_wait > 0) begin
      source_wait--;
      source_idle();
      return;
    end
    if (source_idle_percent > 0 && chance(source_idle_percent)) begin
      source_idle();
      return;
    end

    source_valid = 1;
    source_data = {$urandom, $urandom};
    source_last = source_marks && source_beat == source_length - 1;
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (monitors_on) begin
      if (!rst_core_n && s_axis_tready)
        fail("s_axis_tready high in core reset");
      if (taken)
        input_beat(s_axis_tdata, s_axis_tlast);
    end
    source_step(taken && monitors_on);
  end

  // inputs change 1 ns after their clock edge, so that no process sees them change at the edge itself
  always @(posedge clk_core) begin
    #(DRIVE_DELAY_NS);
    s_axis_tvalid = source_valid;
    s_axis_tdata = source_data;
    s_axis_tlast = source_last;
    m_axis_tready = sink_ready;
  end

  always @(posedge clk_cfg) begin
    #(DRIVE_DELAY_NS);
    cfg_req = master_req;
    cfg_we = master_we;
    cfg_addr = master_addr;
    cfg_wdata = master_wdata;
  end

  // output side
  function automatic void output_beat(logic [127:0] data, bit last);
    logic [127:0] expected;
    bit expected_last;
    int sample;
    longint latency;

    if (!run_live)
      fail("output beat outside a run");
    if (out_index == 0 && SAMPLES_PER_PASS * out_pass + 3 >= model.spectra)
      fail($sformatf("beat of pass %0d sent before spectrum %0d was accepted", out_pass,
                     SAMPLES_PER_PASS * out_pass + 3));

    expected = model.beat_data(out_pass, out_index);
    expected_last = model.beat_last(out_index);
    sample = model.beat_sample(out_pass, out_index);
    if (data !== expected || last !== expected_last) begin
      string lanes;
      lanes = "";
      for (int i = 0; i < 8; i++)
        if (data[16 * i +: 16] !== expected[16 * i +: 16])
          lanes = {lanes, $sformatf(" fine %0d: %0d expected %0d;",
                                    8 * (out_index % model.groups()) + i, data[16 * i +: 16],
                                    expected[16 * i +: 16])};
      fail($sformatf("run %0d pass %0d beat %0d (coarse %0d sample %0d group %0d): tdata %h tlast %0d, expected %h tlast %0d;%s",
                     run_id, out_pass, out_index, out_index / (model.groups() * SAMPLES_PER_PASS), sample,
                     out_index % model.groups(), data, last, expected, expected_last, lanes));
    end

    latency = cycle - accept_cycle[sample];
    if (latency > latency_max)
      latency_max = latency;
    if (accept_cycle[sample] >= recover_from) begin
      recovered_beats++;
      if (latency > recovered_max)
        recovered_max = latency;
    end
    if (latency > latency_limit)
      fail($sformatf("latency %0d cycles for sample %0d exceeds %0d", latency, sample, latency_limit));

    if (out_pass == WARMUP_PASSES && out_index == 0) begin
      warm_end_cycle = cycle;
      first_beat_time_ps = longint'($realtime * 1000.0);
      sticky_close(DELAY, cycle);
    end

    beats_checked++;
    out_beats++;
    out_index++;
    if (out_index == model.beats_per_pass()) begin
      out_index = 0;
      out_pass++;
      passes_checked++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (!m_axis_tvalid && (m_axis_tdata != '0 || m_axis_tlast))
        fail("m_axis_tdata or m_axis_tlast not 0 while m_axis_tvalid is low");
      if (!rst_core_n && m_axis_tvalid)
        fail("m_axis_tvalid high in core reset");
      if (rst_core_n && prior_valid && !prior_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== prior_data || m_axis_tlast !== prior_last)
          fail("output beat changed before it was taken");
      end
      if (m_axis_tvalid && !m_axis_tready)
        stall_last = cycle;
      if (m_axis_tvalid && m_axis_tready)
        output_beat(m_axis_tdata, m_axis_tlast);
    end
    prior_valid = m_axis_tvalid;
    prior_ready = m_axis_tready;
    prior_data = m_axis_tdata;
    prior_last = m_axis_tlast;

    if (sink_hold_low > 0) begin
      sink_hold_low--;
      sink_ready = 0;
    end else begin
      sink_ready = chance(sink_ready_percent);
    end
  end

  // A synchronizer that settles a cycle late delays the peer-in-reset level by one clk_cfg edge.
  function automatic int settle_margin();
    return dd_sync_jitter_pkg::enabled && dd_sync_jitter_pkg::synchronizers > 0 ? 1 : 0;
  endfunction

  // register port rules at the pins
  always @(posedge clk_cfg) begin
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (monitors_on) begin
      if (!cfg_ack && cfg_rdata != 0)
        fail("cfg_rdata not 0 while cfg_ack is low");
      if (!rst_cfg_n && cfg_ack)
        fail("cfg_ack high in register-port reset");
      if (core_reset_edges >= 4 + settle_margin() && cfg_ack)
        fail("cfg_ack high while the core is in reset");
      if (!rst_cfg_n || !rst_core_n)
        monitor_reset = 1;

      if (cfg_ack && !monitor_ack) begin
        if (!cfg_req || !monitor_req)
          fail("cfg_ack rose without a request");
        if (monitor_acks != 0)
          fail("request acknowledged twice");
        monitor_acks++;
        acks_seen++;
        monitor_data = cfg_rdata;
        if (monitor_we && cfg_rdata != 0)
          fail("cfg_rdata not 0 after a write");
        // the request and the acknowledge synchronizer may each settle a cycle late
        if (!monitor_reset && monitor_wait > ACCESS_LIMIT + 2 * settle_margin())
          fail($sformatf("access took %0d clk_cfg cycles", monitor_wait));
        if (!monitor_reset && monitor_wait > access_longest)
          access_longest = monitor_wait;
      end
      if (cfg_ack && monitor_ack && cfg_rdata !== monitor_data)
        fail("cfg_rdata changed while cfg_ack was high");
      if (!cfg_ack && monitor_ack && monitor_req && !monitor_reset)
        fail("cfg_ack fell while cfg_req was high");

      if (cfg_req && !monitor_req) begin
        if (cfg_ack)
          fail("bench error: request raised while cfg_ack was high");
        requests_seen++;
        monitor_acks = 0;
        monitor_wait = 0;
        monitor_reset = !rst_cfg_n || !rst_core_n;
        monitor_we = cfg_we;
      end
      if (cfg_req && !cfg_ack)
        monitor_wait++;
    end
    monitor_req = cfg_req;
    monitor_ack = cfg_ack;
  end

  // register port master
  function automatic void cfg_idle_values();
    master_we = $urandom_range(1, 0);
    master_addr = $urandom;
    master_wdata = $urandom;
  endfunction

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    int gap;

    if (cfg_done_time != $realtime)
      @(posedge clk_cfg);
    gap = chance(50) ? 0 : (chance(60) ? 1 : $urandom_range(4, 2));
    if (force_zero_gap)
      gap = 0;
    force_zero_gap = 0;
    repeat (gap) @(posedge clk_cfg);
    while (!rst_cfg_n)
      @(posedge clk_cfg);

    master_req = 1;
    master_we = write;
    master_addr = address;
    master_wdata = data;
    xfer_req_cycle = cycle;
    xfer_req_run = run_id;
    xfer_req_spectra = model.spectra;
    xfer_cfg_cycles = 0;
    xfer_ack_time = -1.0;
    -> request_driven;
    if (control_kind == CONTROL_CLEAR) begin
      clear_req = cycle;
      clear_ack = NEVER;
    end else if (control_kind == CONTROL_SET) begin
      set_req = cycle;
      set_ack = NEVER;
    end

    acknowledged = 0;
    read_data = 0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      xfer_cfg_cycles++;
      if (!rst_cfg_n) begin
        master_req = 0;
        cfg_idle_values();
        cfg_done_time = $realtime;
        return;
      end
      if (cfg_ack)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("no acknowledge for an access (write %0d) of address %h", write, address));
    end

    read_data = cfg_rdata;
    acknowledged = 1;
    xfer_ack_time = $realtime;
    xfer_ack_cycle = cycle;
    xfer_ack_run = run_id;
    xfer_ack_spectra = model.spectra;
    xfer_ack_beats = out_beats;
    xfer_ack_boundary = model.at_boundary();
    if (control_kind == CONTROL_CLEAR && clear_req != NEVER)
      clear_ack = cycle;
    else if (control_kind == CONTROL_SET && set_req != NEVER)
      set_ack = cycle;

    if (chance(20) && !force_no_hold) begin
      @(posedge clk_cfg);
      xfer_cfg_cycles++;
    end
    force_no_hold = 0;
    master_req = 0;
    cfg_idle_values();

    waited = 0;
    forever begin
      @(posedge clk_cfg);
      xfer_cfg_cycles++;
      if (!cfg_ack)
        break;
      waited++;
      if (waited > 400)
        fail("cfg_ack stuck high");
    end
    cfg_done_time = $realtime;
  endtask

  // expected register values
  function automatic void check_status(logic [31:0] value);
    bit running;
    bit warmup;
    running = value[RUNNING];
    warmup = value[WARMUP];

    if ((value & ~STATUS_BITS) != 0)
      fail($sformatf("STATUS unused bits set: %h", value));
    if (warmup && !running)
      fail("STATUS.WARMUP set without RUNNING");

    if (!status_loose) begin
      case (phase)
        PHASE_IDLE:
          if (running)
            fail("STATUS.RUNNING set with no run");
        PHASE_LIVE:
          if (!running)
            fail("STATUS.RUNNING clear during a run");
        PHASE_WINDING: begin
          if (!running && xfer_ack_run == xfer_req_run &&
              (model.emitted_passes() * model.beats_per_pass() > xfer_ack_beats || !xfer_ack_boundary))
            fail($sformatf("STATUS.RUNNING fell with %0d beats still to send", beats_remaining()));
        end
        default: ;
      endcase
      if (running && run_live && xfer_req_run == xfer_ack_run && phase != PHASE_IDLE) begin
        if (xfer_ack_spectra < SAMPLES_PER_PASS * WARMUP_PASSES + 3 + 1 && !warmup)
          fail($sformatf("STATUS.WARMUP clear after %0d spectra", xfer_ack_spectra));
        if (xfer_req_cycle > warm_end_cycle && warmup)
          fail("STATUS.WARMUP set after pass 14 has sent beats");
      end
    end

    if (!running && phase == PHASE_WINDING && !status_loose) begin
      if (model.delay_expected() && !value[DELAY])
        fail("STATUS.DELAY clear at the end of a run that used a clamped delay");
      if (model.delay_expected())
        sticky_close(DELAY, xfer_ack_cycle);
      end_model_run();
    end

    foreach (sticky[b])
      if (b == DELAY || b == REFUSED || b == FRAMING)
        if (!sticky_ok(b, value[b]))
          fail($sformatf("STATUS bit %0d is %0d (value %h)", b, value[b], value));
  endfunction

  function automatic void check_spectra(logic [31:0] value);
    bit ok;
    if (xfer_req_run == xfer_ack_run)
      ok = value >= xfer_req_spectra && value <= xfer_ack_spectra;
    else
      ok = value <= xfer_ack_spectra || (value >= xfer_req_spectra && value <= prior_run_spectra);
    if (status_loose && value == 0)
      ok = 1;
    if (!ok)
      fail($sformatf("SPECTRA %0d, expected %0d to %0d", value, xfer_req_spectra, xfer_ack_spectra));
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value);
    logic [31:0] expected;
    bit exact;
    exact = 1;
    expected = 0;
    case (address)
      ADDR_ID: expected = id_value;
      ADDR_CONTROL: expected = {31'b0, shadow_run};
      ADDR_STATUS: begin
        check_status(value);
        exact = 0;
      end
      ADDR_SPECTRA: begin
        check_spectra(value);
        exact = 0;
      end
      ADDR_SLOPE_INDEX: expected = {24'b0, shadow_index};
      ADDR_SLOPE_DATA: begin
        if (slope_known[shadow_index]) begin
          expected = {16'b0, shadow_slope[shadow_index]};
        end else begin
          exact = 0;
          if (value[31:16] != 0)
            fail($sformatf("SLOPE_DATA upper bits set: %h", value));
        end
        shadow_index++;
      end
      default: begin
        if (address >= ADDR_STEP && address < ADDR_STEP + SUBBANDS)
          expected = {16'b0, shadow_step[address - ADDR_STEP]};
      end
    endcase
    if (exact && value !== expected)
      fail($sformatf("read of address %h gave %h, expected %h", address, value, expected));
  endfunction

  task automatic serve_read(input logic [7:0] address, input request_t kind);
    logic [31:0] value;
    bit acknowledged;
    control_kind = CONTROL_NONE;
    cfg_access(0, address, $urandom, value, acknowledged);
    served_value = value;
    served_ack = acknowledged;
    if (acknowledged && kind != REQUEST_RAW)
      check_read(address, value);
    else if (!acknowledged && kind != REQUEST_MAYBE)
      fail("read abandoned");
    else if (!acknowledged && address == ADDR_SLOPE_DATA)
      index_unknown = 1;
  endtask

  task automatic serve_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    bit refuse;

    if (address == ADDR_CONTROL) begin
      control_kind = data[0] ? CONTROL_SET : CONTROL_CLEAR;
      if (data[0] && phase == PHASE_IDLE)
        begin_model_run();
      if (data[0] && phase == PHASE_WINDING)
        status_loose = 1;
    end else begin
      control_kind = CONTROL_NONE;
    end

    refuse = 0;
    if ((address >= ADDR_STEP && address < ADDR_STEP + SUBBANDS) || address == ADDR_SLOPE_DATA) begin
      if (phase == PHASE_IDLE)
        refuse = 0;
      else if (phase == PHASE_LIVE)
        refuse = 1;
      else
        fail("bench error: STEP or SLOPE_DATA write while RUNNING may be falling");
    end

    cfg_access(1, address, data, ignored, acknowledged);
    control_kind = CONTROL_NONE;
    served_ack = acknowledged;
    if (!acknowledged)
      fail("write abandoned");

    case (address)
      ADDR_CONTROL: begin
        shadow_run = data[0];
        if (data[0] && phase == PHASE_IDLE)
          phase = PHASE_LIVE;
        else if (!data[0] && phase == PHASE_LIVE)
          phase = PHASE_WINDING;
      end
      ADDR_STATUS: begin
        foreach (sticky[b])
          if ((b == DELAY || b == REFUSED || b == FRAMING) && data[b]) begin
            // a set that meets the clear leaves the bit either way until the next set
            bit met;
            met = sticky_set_cycle[b] + 8 >= xfer_req_cycle || (sticky[b].later && sticky[b].by > xfer_req_cycle);
            sticky_change(b, 0, xfer_req_cycle, xfer_ack_cycle + 1);
            if (met) begin
              sticky[b].known = 0;
              sticky[b].by = NEVER;
            end
          end
      end
      ADDR_SLOPE_INDEX: shadow_index = data[7:0];
      ADDR_SLOPE_DATA: begin
        if (refuse) begin
          sticky_change(REFUSED, 1, xfer_req_cycle, xfer_ack_cycle + 1);
        end else begin
          shadow_slope[shadow_index] = data[15:0];
          slope_known[shadow_index] = 1;
          shadow_index++;
        end
      end
      default: begin
        if (address >= ADDR_STEP && address < ADDR_STEP + SUBBANDS) begin
          if (refuse)
            sticky_change(REFUSED, 1, xfer_req_cycle, xfer_ack_cycle + 1);
          else
            shadow_step[address - ADDR_STEP] = data[15:0];
        end
      end
    endcase
  endtask

  // one process performs every access, so that its code exists once
  initial begin
    forever begin
      wait (requests_posted != requests_served);
      case (request_kind)
        REQUEST_WRITE: serve_write(request_address, request_data);
        REQUEST_BARE: begin
          control_kind = request_control;
          cfg_access(request_write, request_address, request_data, served_value, served_ack);
          control_kind = CONTROL_NONE;
        end
        default: serve_read(request_address, request_kind);
      endcase
      requests_served = requests_posted;
    end
  end

  task automatic post(input request_t kind, input logic [7:0] address, input logic [31:0] data);
    request_kind = kind;
    request_address = address;
    request_data = data;
    requests_posted++;
    wait (requests_served == requests_posted);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    post(REQUEST_CHECK, address, 0);
    value = served_value;
  endtask

  task automatic reg_check(input logic [7:0] address);
    post(REQUEST_CHECK, address, 0);
  endtask

  task automatic read_raw(input logic [7:0] address, output logic [31:0] value);
    post(REQUEST_RAW, address, 0);
    value = served_value;
  endtask

  task automatic read_maybe(input logic [7:0] address);
    post(REQUEST_MAYBE, address, 0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    post(REQUEST_WRITE, address, data);
  endtask

  task automatic bare_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input control_t control, output logic [31:0] value, output bit acknowledged);
    request_write = write;
    request_control = control;
    post(REQUEST_BARE, address, data);
    value = served_value;
    acknowledged = served_ack;
  endtask

  // configuration
  task automatic write_slopes(input int first, input int count, input bit [15:0] values [CHANNELS]);
    reg_write(ADDR_SLOPE_INDEX, first);
    for (int i = 0; i < count; i++)
      reg_write(ADDR_SLOPE_DATA, {$urandom_range(65535, 0), values[(first + i) % CHANNELS]});
  endtask

  task automatic write_steps(input bit [15:0] values [SUBBANDS]);
    for (int s = 0; s < SUBBANDS; s++)
      reg_write(ADDR_STEP + s, {16'hffff & $urandom, values[s]});
  endtask

  function automatic void realistic_slopes(output bit [15:0] values [CHANNELS], input real largest);
    real low;
    real high;
    real frequency;
    real curve;
    low = 1200.0;
    high = 1500.0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      frequency = low + (high - low) * ch / (CHANNELS - 1);
      curve = (1.0 / (low * low) - 1.0 / (frequency * frequency)) / (1.0 / (low * low) - 1.0 / (high * high));
      values[ch] = 16'(int'(largest * curve * 16384.0 + 0.5));
    end
  endfunction

  function automatic void realistic_steps(output bit [15:0] values [SUBBANDS]);
    real step;
    for (int s = 0; s < SUBBANDS; s++) begin
      step = (0.06 + 0.014 * s) * (0.95 + $urandom_range(100, 0) / 1000.0);
      values[s] = 16'(int'(step * 65536.0));
    end
  endfunction

  task automatic load_realistic();
    bit [15:0] slopes [CHANNELS];
    bit [15:0] steps [SUBBANDS];
    realistic_slopes(slopes, 1.08 + $urandom_range(40, 0) / 1000.0);
    realistic_steps(steps);
    write_slopes($urandom_range(255, 0), CHANNELS, slopes);
    write_steps(steps);
  endtask

  // waiting
  task automatic poll_once();
    int pick;
    pick = $urandom_range(9, 0);
    case (pick)
      0, 1, 2, 3: reg_check(ADDR_STATUS);
      4, 5: reg_check(ADDR_SPECTRA);
      6: reg_check(ADDR_STEP + $urandom_range(7, 0));
      7: reg_check(ADDR_CONTROL);
      8: reg_check(ADDR_SLOPE_DATA);
      default: reg_check(ADDR_ID);
    endcase
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_spectra(int count, int poll_percent, int timeout);
    longint start;
    start = cycle;
    while (model.spectra < count) begin
      if (chance(poll_percent))
        poll_once();
      else
        wait_cycles(16);
      if (cycle - start > timeout)
        fail($sformatf("timed out waiting for spectrum %0d (have %0d)", count, model.spectra));
    end
  endtask

  task automatic wait_passes(int count, int poll_percent, int timeout);
    longint start;
    start = cycle;
    while (passes_checked < count) begin
      if (chance(poll_percent))
        poll_once();
      else
        wait_cycles(16);
      if (cycle - start > timeout)
        fail($sformatf("timed out waiting for output pass %0d", count));
    end
  endtask

  task automatic wait_idle(int timeout);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(ADDR_STATUS, value);
      if (!value[RUNNING])
        break;
      if (cycle - start > timeout)
        fail("STATUS.RUNNING did not fall");
      wait_cycles($urandom_range(40, 0));
    end
    if (phase != PHASE_IDLE)
      fail("bench error: run still open after RUNNING fell");
  endtask

  task automatic start_run();
    if (phase != PHASE_IDLE)
      fail("bench error: run started while one is open");
    source_next_start = cycle + 2;
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic stop_run(int timeout);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_idle(timeout);
  endtask

  task automatic source_drain();
    source_limit = 0;
    while (source_in_spectrum || source_valid)
      @(posedge clk_core);
    source_on = 0;
    if (!model.at_boundary())
      fail("bench error: source and input framing disagree");
  endtask

  task automatic run_spectra(int count, int poll_percent);
    source_limit = count;
    source_on = 1;
    wait_spectra(count, poll_percent, count * 400 + 4000);
    source_on = 0;
  endtask

  // resets
  function automatic void core_reset_effects();
    run_live = 0;
    phase = PHASE_IDLE;
    status_loose = 0;
    model.start_run();
    run_id++;
    out_pass = WARMUP_PASSES;
    out_index = 0;
    out_beats = 0;
    accept_cycle.delete();
    warm_end_cycle = NEVER;
    clear_req = NEVER;
    clear_ack = NEVER;
    set_req = NEVER;
    set_ack = NEVER;
    shadow_run = 0;
    foreach (shadow_step[s])
      shadow_step[s] = 0;
    shadow_index = 0;
    sticky_settle(DELAY, 0);
    sticky_settle(REFUSED, 0);
    sticky_settle(FRAMING, 0);
    if (source_reset_with_core)
      source_restart = 1;
  endfunction

  task automatic assert_core_reset();
    rst_core_n = 0;
    core_reset_effects();
  endtask

  task automatic pulse_core_reset(real delay_ns);
    #(delay_ns);
    reset_assert_time = $realtime;
    assert_core_reset();
    #(RESET_MIN_NS);
    rst_core_n = 1;
  endtask

  task automatic pulse_cfg_reset(real delay_ns);
    #(delay_ns);
    reset_assert_time = $realtime;
    rst_cfg_n = 0;
    #(RESET_MIN_NS);
    rst_cfg_n = 1;
  endtask

  task automatic initial_reset();
    real core_release;
    real cfg_release;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #(200.0 + jitter_ns(40.0));
    core_release = jitter_ns(40.0);
    cfg_release = jitter_ns(40.0);
    if (core_release <= cfg_release) begin
      #(core_release) rst_core_n = 1;
      #(cfg_release - core_release) rst_cfg_n = 1;
    end else begin
      #(cfg_release) rst_cfg_n = 1;
      #(core_release - cfg_release) rst_core_n = 1;
    end
    monitors_on = 1;
    @(posedge clk_cfg);
    cfg_done_time = $realtime;
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPECTRA);
    for (int s = 0; s < SUBBANDS; s++)
      reg_check(ADDR_STEP + s);
    reg_check(ADDR_SLOPE_INDEX);
  endtask

  task automatic read_identity();
    logic [31:0] value;
    read_raw(ADDR_ID, value);
    fine_lanes = value[7:0];
    if (value[31:8] != 24'hDD1501 || !(fine_lanes == 24 || fine_lanes == 32 || fine_lanes == 40))
      fail($sformatf("ID reads %h", value));
    id_value = value;
    model = new(fine_lanes);
    run_id = 0;
  endtask

  // tests
  task automatic test_workload();
    real mean;
    load_realistic();
    sink_ready_percent = 100;
    input_rate_check = 1;
    latency_limit = 3 * SUSTAINED_PERIOD + LATENCY_BASE;
    start_run();
    run_spectra(220, 3);
    input_rate_check = 0;
    stop_run(4000);
    if (passes_checked < 40)
      fail($sformatf("only %0d passes emitted", passes_checked));
    mean = real'(last_accept_cycle - first_accept_cycle) / real'(220 - 1);
    $display("FIGURE spectrum_cycles %0.2f", mean);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE power_from_ns %0d", first_beat_time_ps / 1000);
    $display("FIGURE power_to_ns %0d", longint'(last_accept_ns));
  endtask

  always @(input_event)
    if (model.beat_index == 0 && !model.discarding)
      last_accept_ns = $realtime;

  task automatic test_backpressure();
    load_realistic();
    latency_limit = NEVER;
    start_run();
    source_limit = 84;
    source_on = 1;
    while (model.spectra < 84) begin
      int mode;
      mode = $urandom_range(5, 0);
      case (mode)
        0: sink_ready_percent = 90;
        1: sink_ready_percent = 50;
        2: sink_ready_percent = 25;
        3: sink_ready_percent = 5;
        4: sink_ready_percent = 100;
        default: sink_ready_percent = chance(50) ? 0 : 100;
      endcase
      source_idle_percent = chance(50) ? 0 : $urandom_range(80, 5);
      repeat ($urandom_range(8, 1)) begin
        if (chance(30))
          poll_once();
        else
          wait_cycles($urandom_range(120, 20));
      end
      if (cycle > 400000)
        fail("backpressure run too slow");
    end
    source_on = 0;
    sink_ready_percent = 60;
    stop_run(20000);
    if (passes_checked < 4)
      fail($sformatf("only %0d passes checked", passes_checked));
  endtask

  task automatic test_slow();
    int period;
    int slack;
    if (!$value$plusargs("spectrum_period=%d", period))
      period = 100 + 2 * $urandom_range(14, 0);
    load_realistic();
    sink_ready_percent = 100;
    // idle cycles come in pairs so that every spectrum is taken in the same cycles of its period
    slack = (period - 2 * BEATS_PER_SPECTRUM - 8) / 2;
    foreach (source_gaps[j])
      source_gaps[j] = 0;
    while (slack > 0) begin
      int j;
      j = $urandom_range(BEATS_PER_SPECTRUM - 1, 1);
      source_gaps[j] += 2;
      slack--;
    end
    source_period = period;
    latency_limit = 3 * period + LATENCY_BASE;
    start_run();
    run_spectra(68, 4);
    stop_run(6000);
    if (passes_checked < 3)
      fail("too few passes");
    $display("spectrum period %0d cycles", period);
    $display("FIGURE slow_latency_cycles %0d", latency_max);
  endtask

  task automatic test_stall();
    load_realistic();
    sink_ready_percent = 100;
    source_period = SUSTAINED_PERIOD;
    latency_limit = NEVER;
    start_run();
    source_limit = 116;
    source_on = 1;
    wait_passes(3, 3, 20000);
    while (!m_axis_tvalid)
      @(posedge clk_core);
    sink_hold_low = 220;
    wait_cycles(230);
    if (stall_last < cycle - 20)
      fail("stall did not hold tvalid high");
    recover_from = stall_last + RECOVERY_CYCLES;
    wait_spectra(116, 3, 20000);
    source_on = 0;
    stop_run(4000);
    if (recovered_beats < 2 * model.beats_per_pass())
      fail($sformatf("only %0d beats after recovery", recovered_beats));
    if (recovered_max > 3 * SUSTAINED_PERIOD + LATENCY_BASE)
      fail($sformatf("latency %0d after recovery", recovered_max));
    $display("FIGURE recovered_latency_cycles %0d", recovered_max);

    // a stall long enough to hold the input at the history interlock
    start_run();
    source_limit = 100;
    source_on = 1;
    wait_passes(passes_checked + 1, 3, 20000);
    while (!m_axis_tvalid)
      @(posedge clk_core);
    sink_hold_low = 2500;
    wait_cycles(2510);
    wait_spectra(100, 3, 40000);
    source_on = 0;
    stop_run(4000);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit [15:0] slopes [CHANNELS];
    int first;

    check_reset_values();
    reg_check(ADDR_ID);

    // slope index after a read of unknown contents
    reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);

    // steps and index with stray upper bits
    for (int s = 0; s < SUBBANDS; s++)
      reg_write(ADDR_STEP + s, $urandom);
    for (int s = 0; s < SUBBANDS; s++)
      reg_check(ADDR_STEP + s);
    reg_write(ADDR_SLOPE_INDEX, $urandom);
    reg_check(ADDR_SLOPE_INDEX);

    // full table from a random start, then read back from another
    foreach (slopes[ch])
      slopes[ch] = $urandom;
    first = $urandom_range(255, 1);
    write_slopes(first, CHANNELS, slopes);
    reg_check(ADDR_SLOPE_INDEX);
    reg_write(ADDR_SLOPE_INDEX, $urandom_range(255, 0));
    for (int i = 0; i < CHANNELS; i++)
      reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);

    // wrap at 255
    reg_write(ADDR_SLOPE_INDEX, 254);
    for (int i = 0; i < 3; i++)
      reg_write(ADDR_SLOPE_DATA, $urandom);
    reg_check(ADDR_SLOPE_INDEX);
    reg_write(ADDR_SLOPE_INDEX, 253);
    for (int i = 0; i < 5; i++)
      reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);

    // read-only and unmapped addresses
    reg_write(ADDR_ID, $urandom);
    reg_write(ADDR_SPECTRA, $urandom);
    reg_write(ADDR_STATUS, 32'hffff_ff8f);
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    for (int a = 0; a < 256; a++)
      if (!(a <= ADDR_SPECTRA || (a >= ADDR_STEP && a < ADDR_STEP + SUBBANDS) || a == ADDR_SLOPE_INDEX ||
            a == ADDR_SLOPE_DATA)) begin
        reg_check(a);
        reg_write(a, $urandom);
      end
    check_reset_values_except_steps();
    for (int s = 0; s < SUBBANDS; s++)
      reg_check(ADDR_STEP + s);
    reg_check(ADDR_ID);
    for (int a = 4; a < 8; a++)
      reg_check(a);
    for (int a = 8'h12; a < 256; a += 1 + $urandom_range(6, 0))
      reg_check(a);

    // a clamping table, then a run with no input
    reg_write(ADDR_SLOPE_INDEX, 0);
    for (int i = 0; i < CHANNELS; i++)
      reg_write(ADDR_SLOPE_DATA, i == 200 ? 16'hffff : 16'(i * 40));
    start_run();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPECTRA);
    stop_run(2000);
    reg_check(ADDR_SPECTRA);
    reg_check(ADDR_STATUS);

    // refusals while running
    reg_write(ADDR_CONTROL, 32'h8000_0001);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    for (int s = 0; s < SUBBANDS; s++) begin
      reg_write(ADDR_STEP + s, $urandom);
      reg_check(ADDR_STEP + s);
    end
    reg_check(ADDR_STATUS);
    reg_write(ADDR_SLOPE_INDEX, 100);
    reg_write(ADDR_SLOPE_DATA, $urandom);
    reg_write(ADDR_SLOPE_DATA, $urandom);
    reg_check(ADDR_SLOPE_INDEX);
    reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);
    reg_write(ADDR_SLOPE_INDEX, 255);
    reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'hffff_ffdf);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 1 << REFUSED);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STEP + 3, $urandom);
    reg_check(ADDR_STATUS);

    // framing and delay while running
    plan_length.push_back(5);
    plan_marks.push_back(1);
    source_limit = 10;
    source_on = 1;
    wait_spectra(9, 20, 20000);
    source_on = 0;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPECTRA);
    stop_run(4000);
    reg_check(ADDR_SPECTRA);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 1 << FRAMING);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 1 << DELAY);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 1 << REFUSED);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_SPECTRA, 0);
    reg_check(ADDR_SPECTRA);

    // writes performed again once idle
    reg_write(ADDR_STEP + 5, $urandom);
    reg_check(ADDR_STEP + 5);
    reg_write(ADDR_SLOPE_INDEX, 7);
    reg_write(ADDR_SLOPE_DATA, $urandom);
    reg_check(ADDR_SLOPE_INDEX);
    reg_write(ADDR_SLOPE_INDEX, 7);
    reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
  endtask

  task automatic check_reset_values_except_steps();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPECTRA);
    reg_check(ADDR_SLOPE_INDEX);
  endtask

  // delay ranges
  function automatic bit [15:0] coarse_largest();
    return 16'((9 * 16384 - 8192 - 1) / 7);
  endfunction

  function automatic bit [15:0] fine_largest();
    return 16'((49 * 65536 - 32768 - 1) / (8 * fine_lanes - 1));
  endfunction

  task automatic delay_case(input string name, input bit [15:0] slopes [CHANNELS], input bit [15:0] steps [SUBBANDS]);
    write_slopes(0, CHANNELS, slopes);
    write_steps(steps);
    reg_write(ADDR_STATUS, 1 << DELAY);
    reg_check(ADDR_STATUS);
    start_run();
    $display("delay case %s: coarse clamp %0d, fine clamp %0d, offset clamp %0d", name, model.coarse_clamped,
             model.fine_clamped, model.offset_clamped);
    source_limit = 65;
    source_on = 1;
    wait_spectra(3, 5, 20000);
    reg_check(ADDR_STATUS);
    wait_passes(passes_checked + 1, 5, 30000);
    reg_check(ADDR_STATUS);
    wait_spectra(65, 5, 20000);
    source_on = 0;
    stop_run(4000);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_delays();
    bit [15:0] slopes [CHANNELS];
    bit [15:0] steps [SUBBANDS];
    sink_ready_percent = 100;
    latency_limit = NEVER;

    foreach (slopes[ch])
      slopes[ch] = 0;
    foreach (steps[s])
      steps[s] = 0;
    delay_case("zero", slopes, steps);
    if (model.any_clamp())
      fail("bench error: zero case clamps");

    // largest values that are not clamped
    foreach (slopes[ch])
      slopes[ch] = (ch % 3 == 0) ? coarse_largest() : 16'($urandom_range(int'(coarse_largest()), 0));
    foreach (steps[s])
      steps[s] = s == 2 ? fine_largest() : 16'($urandom_range(12000, 100));
    delay_case("limits", slopes, steps);
    if (model.any_clamp())
      fail("bench error: limit case clamps");

    // coarse delay one past its range
    foreach (slopes[ch])
      slopes[ch] = (ch % 37 == 5) ? coarse_largest() + 1 : 16'($urandom_range(int'(coarse_largest()), 0));
    foreach (steps[s])
      steps[s] = 16'($urandom_range(11000, 100));
    delay_case("coarse clamp", slopes, steps);
    if (!model.coarse_clamped || model.fine_clamped || model.offset_clamped)
      fail("bench error: coarse case");

    // fine delay one past its range
    foreach (slopes[ch])
      slopes[ch] = 16'($urandom_range(16000, 0));
    foreach (steps[s])
      steps[s] = s == 6 ? fine_largest() + 1 : 16'($urandom_range(11000, 100));
    delay_case("fine clamp", slopes, steps);
    if (model.coarse_clamped || !model.fine_clamped || model.offset_clamped)
      fail("bench error: fine case");

    // offsets past the window, which at these steps also clamp fine delays
    foreach (slopes[ch])
      slopes[ch] = 16'($urandom);
    foreach (steps[s])
      steps[s] = s == 0 ? 16'd40000 : (s < 4 ? 16'($urandom_range(65535, 24000)) : 16'($urandom_range(30000, 0)));
    delay_case("offset clamp", slopes, steps);
    if (!model.offset_clamped)
      fail("bench error: offset case");
  endtask

  // misplaced tlast
  task automatic test_framing();
    load_realistic();
    sink_ready_percent = 100;
    latency_limit = NEVER;
    input_rate_check = 1;
    plan_length.push_back(1);
    plan_marks.push_back(1);
    for (int k = 0; k < 6; k++) begin
      repeat ($urandom_range(6, 1)) begin
        plan_length.push_back(BEATS_PER_SPECTRUM);
        plan_marks.push_back(1);
      end
      case (k % 3)
        0: begin
          plan_length.push_back($urandom_range(BEATS_PER_SPECTRUM - 1, 1));
          plan_marks.push_back(1);
        end
        1: begin
          plan_length.push_back(BEATS_PER_SPECTRUM);
          plan_marks.push_back(0);
        end
        default: begin
          plan_length.push_back(BEATS_PER_SPECTRUM);
          plan_marks.push_back(0);
          plan_length.push_back($urandom_range(BEATS_PER_SPECTRUM - 1, 1));
          plan_marks.push_back(1);
        end
      endcase
    end
    start_run();
    source_limit = -1;
    source_on = 1;
    wait_spectra(20, 10, 40000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 1 << FRAMING);
    reg_check(ADDR_STATUS);
    wait_spectra(66, 4, 40000);
    source_drain();
    input_rate_check = 0;
    stop_run(4000);
    if (framing_events != 7)
      fail($sformatf("%0d framing faults seen, 7 sent", framing_events));
    reg_check(ADDR_STATUS);
  endtask

  // run bit cleared and set in the wind-down
  // The clk_cfg period is a whole number of core cycles, so all clk_cfg edges of a wind-down fall on one
  // residue of the core cycle count. An offset of another residue is reached by moving the spectra.
  function automatic int residue(longint value);
    return int'(((value % cfg_stride) + cfg_stride) % cfg_stride);
  endfunction

  function automatic int edge_residue(longint boundary);
    return residue(cfg_edge_cycle - boundary);
  endfunction

  // Delays the spectra before the stop spectrum until its boundary has the wanted residue. A pause of
  // one cycle is absorbed by the input's rate of one beat in two cycles, so a shift of k takes k + 1.
  task automatic align_boundary(input int stop_spectrum, input int wanted);
    longint boundary;
    int shift;
    while (model.spectra < stop_spectrum - 1) begin
      if (model.beat_index >= 1 && !model.discarding) begin
        boundary = spectrum_first_cycle + 2 * BEATS_PER_SPECTRUM * (stop_spectrum - model.spectra) +
                   2 * (BEATS_PER_SPECTRUM - 1);
        shift = residue(edge_residue(boundary) - wanted);
        source_pause = shift == 0 ? 0 : shift + 1;
      end
      do
        @(input_event);
      while (!(model.beat_index == 1 && !model.discarding));
    end
  endtask

  function automatic int open_offset(int first, int wanted);
    for (int d = first > sweep_low ? first : sweep_low; d <= sweep_high; d++)
      if (!covered.exists(d) && residue(d) == wanted)
        return d;
    return first;
  endfunction

  task automatic winddown_iteration(input int target, input bit steer, input int stop_spectrum, output int achieved,
                                    output bit restarted, output longint restart_offset);
    longint boundary;
    longint earliest;
    int restarts_before;
    int continues_before;
    int goal;
    logic [31:0] ignored;
    bit acknowledged;

    if (steer)
      align_boundary(stop_spectrum, residue(target));
    while (!(model.spectra == stop_spectrum && model.beat_index >= 1 && !model.discarding))
      @(posedge clk_core);
    boundary = spectrum_first_cycle + 2 * (BEATS_PER_SPECTRUM - 1);
    force_zero_gap = 1;
    force_no_hold = 1;
    reg_write(ADDR_CONTROL, 32'h0);

    // the set goes out at a chosen clk_cfg edge, counted in core cycles from the boundary
    earliest = cycle - boundary;
    goal = target;
    if (steer && (edge_residue(boundary) != residue(target) || target < earliest)) begin
      steered_misses++;
      goal = open_offset(int'(earliest), edge_residue(boundary));
    end
    while (cycle - boundary + 1 < goal)
      @(posedge clk_cfg);

    restarts_before = restarted_runs;
    continues_before = continued_runs;
    status_loose = 1;
    cfg_done_time = $realtime;
    force_zero_gap = 1;
    bare_access(1, ADDR_CONTROL, 32'h1, CONTROL_SET, ignored, acknowledged);
    shadow_run = 1;
    achieved = int'(xfer_req_cycle - boundary);

    while (restarted_runs == restarts_before && continued_runs == continues_before) begin
      @(posedge clk_core);
      if (cycle - xfer_req_cycle > 8000)
        fail("no run after RUN was set in the wind-down");
    end
    restarted = restarted_runs != restarts_before;
    restart_offset = cycle - boundary;
    if (restarted && last_accept_cycle != boundary)
      fail($sformatf("bench error: boundary predicted at %0d, seen at %0d", boundary, last_accept_cycle));
  endtask

  // offsets of the sweep in random order
  function automatic void sweep_order(output int order [$]);
    order.delete();
    for (int d = sweep_low; d <= sweep_high; d++)
      order.insert($urandom_range(order.size(), 0), d);
  endfunction

  function automatic int sweep_missing();
    int missing;
    missing = 0;
    for (int d = sweep_low; d <= sweep_high; d++)
      if (!covered.exists(d))
        missing++;
    return missing;
  endfunction

  task automatic test_winddown();
    int achieved;
    bit restarted;
    longint offset;
    longint knee;
    int iterations;
    int missing;
    int stop_at;
    int earliest;
    int latest_set;
    int set_to_restart;
    int order [$];
    int target;

    cfg_stride = $rtoi(CFG_PERIOD_NS / core_period_ns + 0.5);
    if (cfg_stride < 1)
      cfg_stride = 1;
    load_realistic();
    sink_ready_percent = 100;
    latency_limit = NEVER;
    source_limit = -1;
    source_on = 1;
    start_run();

    // where a stored RUN starts the next run
    winddown_iteration(8, 0, SAMPLES_PER_PASS, achieved, restarted, offset);
    if (!restarted)
      fail("RUN set after the boundary did not stop the run");
    knee = offset;
    $display("wind-down: stored RUN restarts %0d cycles after the boundary", knee);

    // earliest set that the handshake allows after the clear
    winddown_iteration(-1000, 0, SAMPLES_PER_PASS, achieved, restarted, offset);
    earliest = achieved;
    sweep_low = earliest + 3;
    sweep_high = int'(knee) + 24;

    // every offset from the clear to past the fall of RUNNING
    iterations = 0;
    latest_set = -1000;
    set_to_restart = 0;
    steered_misses = 0;
    sweep_order(order);
    while (order.size() > 0 && iterations < 2 * (sweep_high - sweep_low + 1)) begin
      target = order.pop_front();
      if (covered.exists(target))
        continue;
      stop_at = SAMPLES_PER_PASS * (model.passes_complete() + 1);
      winddown_iteration(target, 1, stop_at, achieved, restarted, offset);
      covered[achieved] = 1;
      if (!covered.exists(target))
        order.push_back(target);
      if (restarted && achieved > latest_set) begin
        latest_set = achieved;
        set_to_restart = int'(offset) - achieved;
      end
      iterations++;
    end
    missing = sweep_missing();
    $display("wind-down sweep: set at %0d to %0d cycles from the boundary, %0d iterations, %0d off target, %0d restarts, %0d continued, %0d missing, a late set restarts %0d cycles later",
             sweep_low, sweep_high, iterations, steered_misses, restarted_runs, continued_runs, missing, set_to_restart);
    if (missing > 0)
      fail("wind-down sweep left offsets uncovered");

    // full runs with beats, the set in each cycle around the fall of RUNNING
    stop_at = SAMPLES_PER_PASS * (WARMUP_PASSES + 2);
    if (stop_at < SAMPLES_PER_PASS * (model.passes_complete() + 1))
      stop_at = SAMPLES_PER_PASS * (model.passes_complete() + 1);
    winddown_iteration(8, 0, stop_at, achieved, restarted, offset);
    knee = offset;
    sweep_low = int'(knee) - set_to_restart - 6;
    sweep_high = int'(knee) - set_to_restart + 6;
    covered.delete();
    iterations = 0;
    steered_misses = 0;
    sweep_order(order);
    while (order.size() > 0 && iterations < 2 * (sweep_high - sweep_low + 1)) begin
      target = order.pop_front();
      if (covered.exists(target))
        continue;
      stop_at = SAMPLES_PER_PASS * (WARMUP_PASSES + 2);
      if (stop_at < SAMPLES_PER_PASS * (model.passes_complete() + 1))
        stop_at = SAMPLES_PER_PASS * (model.passes_complete() + 1);
      winddown_iteration(target, 1, stop_at, achieved, restarted, offset);
      covered[achieved] = 1;
      if (!covered.exists(target))
        order.push_back(target);
      iterations++;
    end
    missing = sweep_missing();
    $display("wind-down full runs: set at %0d to %0d cycles from the boundary, %0d runs, %0d off target, %0d missing",
             sweep_low, sweep_high, iterations, steered_misses, missing);
    if (missing > 0)
      fail("wind-down full runs left offsets uncovered");

    // and once in the middle of the wind-down
    stop_at = SAMPLES_PER_PASS * (model.passes_complete() + WARMUP_PASSES + 2);
    winddown_iteration(earliest + $urandom_range(int'(knee) - 20 - earliest, 0), 0, stop_at, achieved, restarted,
                       offset);
    source_drain();
    stop_run(6000);
  endtask

  // resets
  task automatic settle_slope(input int index, input bit [15:0] value);
    reg_write(ADDR_SLOPE_INDEX, index);
    reg_write(ADDR_SLOPE_DATA, value);
  endtask

  task automatic read_slope_raw(input int index, output logic [31:0] value);
    reg_write(ADDR_SLOPE_INDEX, index);
    read_raw(ADDR_SLOPE_DATA, value);
    shadow_index++;
  endtask

  task automatic after_reset_edge();
    while (!rst_cfg_n || !rst_core_n)
      @(posedge clk_cfg);
    @(posedge clk_cfg);
    cfg_done_time = $realtime;
    force_zero_gap = 1;
  endtask

  task automatic transfer_under_reset(input bit core, input bit write, input int edge_number);
    int index;
    logic [15:0] data;
    logic [15:0] old_here;
    logic [15:0] old_next;
    logic [15:0] old_zero;
    logic [31:0] read_data;
    logic [31:0] index_after;
    logic [31:0] here;
    logic [31:0] next;
    logic [31:0] zero;
    bit acknowledged;
    bit acked_before;
    bit acked_in_reset;
    string what;

    index = $urandom_range(250, 2);
    old_here = $urandom_range(65535, 1);
    old_next = old_here ^ 16'h5a5a;
    old_zero = old_here ^ 16'h0ff0;
    data = old_here ^ 16'h3c3c;
    settle_slope(0, old_zero);
    settle_slope(index + 1, old_next);
    settle_slope(index, old_here);
    reg_write(ADDR_SLOPE_INDEX, index);

    fork
      bare_access(write, ADDR_SLOPE_DATA, {16'h0, data}, CONTROL_NONE, read_data, acknowledged);
      begin
        @(request_driven);
        repeat (edge_number) @(posedge clk_cfg);
        if (core)
          pulse_core_reset(jitter_ns(CFG_PERIOD_NS));
        else
          pulse_cfg_reset(jitter_ns(CFG_PERIOD_NS));
      end
    join
    acked_before = acknowledged && xfer_ack_time >= 0 && xfer_ack_time < reset_assert_time;
    acked_in_reset = acknowledged && xfer_ack_time >= reset_assert_time && xfer_ack_time < reset_assert_time + RESET_MIN_NS;

    // first request after the reset ends
    after_reset_edge();
    read_raw(ADDR_SLOPE_INDEX, index_after);
    read_slope_raw(index, here);
    read_slope_raw(index + 1, next);
    read_slope_raw(0, zero);
    what = core ? "core reset" : "register-port reset";
    what = {what, $sformatf(" in clk_cfg cycle %0d of a SLOPE_DATA ", edge_number), write ? "write" : "read"};
    what = {what, $sformatf(" at index %0d: SLOPE_INDEX %0d, slope[%0d] %h (was %h), slope[%0d] %h, slope[0] %h (was %h), data %h, read %h, acknowledged %0d, before the reset %0d, in it %0d",
                            index, index_after, index, here, old_here, index + 1, next, zero, old_zero, data, read_data,
                            acknowledged, acked_before, acked_in_reset)};

    if (core) begin
      bit early;
      bit late;
      bit dropped;
      if (write) begin
        early = index_after == 0 && here == data && next == old_next && zero == old_zero;
        late = index_after == 1 && here == old_here && next == old_next && zero == data;
        dropped = index_after == 0 && here == old_here && next == old_next && zero == old_zero;
      end else begin
        early = index_after == 0 && here == old_here && next == old_next && zero == old_zero &&
                (read_data == old_here || read_data == 0);
        late = index_after == 1 && here == old_here && next == old_next && zero == old_zero && read_data == old_zero;
        dropped = 0;
      end
      // an acknowledge during the reset can only be one already on its way back
      if (!acknowledged || !(early || late || dropped) || (acked_before && !early) || (write && acked_in_reset && !early))
        fail(what);
      if (early)
        outcomes_before++;
      else if (late)
        outcomes_after++;
      else
        outcomes_dropped++;
      shadow_slope[0] = zero[15:0];
      shadow_slope[index] = here[15:0];
    end else begin
      bit performed;
      bit skipped;
      performed = index_after == index + 1 && next == old_next && zero == old_zero && here == (write ? data : old_here);
      skipped = index_after == index && here == old_here && next == old_next && zero == old_zero;
      if (!(performed || skipped) || (acknowledged && !performed) || (acknowledged && !write && read_data != old_here))
        fail(what);
      if (performed)
        outcomes_performed++;
      else
        outcomes_skipped++;
      shadow_slope[index] = here[15:0];
    end
    shadow_index = 1;
    reg_check(ADDR_SLOPE_INDEX);
  endtask

  // ID read with a core reset offset_ns after edge edge_number of the request
  task automatic id_read_under_reset(input int edge_number, input real offset_ns, output int ack_edge,
                                     output logic [31:0] read_data);
    bit acknowledged;

    fork
      bare_access(0, ADDR_ID, $urandom, CONTROL_NONE, read_data, acknowledged);
      begin
        @(request_driven);
        repeat (edge_number) @(posedge clk_cfg);
        pulse_core_reset(offset_ns);
      end
    join
    if (!acknowledged)
      fail("ID read under a core reset not acknowledged");

    // the master samples cfg_ack an edge after it rises, so this counts the edges from the reset to the rise
    ack_edge = $rtoi($floor((xfer_ack_time - reset_assert_time) / CFG_PERIOD_NS));

    // settle before the next request
    while (!rst_core_n)
      @(posedge clk_cfg);
    repeat (8) @(posedge clk_cfg);
  endtask

  // late settling moves the acknowledge at random, so the sweep repeats until both early edges are hit
  task automatic sweep_id_read();
    real offsets [3] = '{3.0, 19.0, 35.0};
    int counts [5];
    int ack_edge;
    int early_limit;
    int kind;
    logic [31:0] read_data;
    real rise_time;

    early_limit = 2 + settle_margin();
    foreach (counts[k])
      counts[k] = 0;
    for (int round = 0; round < 4 && (counts[1] == 0 || counts[2] == 0); round++)
      for (int edge_number = 0; edge_number <= ACCESS_LIMIT + 2 * settle_margin(); edge_number++)
        foreach (offsets[i]) begin
          id_read_under_reset(edge_number, offsets[i], ack_edge, read_data);
          rise_time = xfer_ack_time - CFG_PERIOD_NS;
          if (ack_edge <= early_limit) begin
            if (read_data !== id_value)
              fail($sformatf("ID read acknowledged at clk_cfg edge %0d after a core reset gave %h, expected %h",
                             ack_edge, read_data, id_value));
            kind = ack_edge < 0 ? 0 : ack_edge;
          end else if (rise_time > reset_assert_time + RESET_MIN_NS) begin
            if (read_data !== 0)
              fail($sformatf("ID read cut off by a core reset gave %h, expected 0", read_data));
            kind = 4;
          end else begin
            fail($sformatf("ID read acknowledged at clk_cfg edge %0d of a core reset", ack_edge));
          end
          counts[kind]++;
        end
    $display("ID read under a core reset: acknowledged %0d times before it, %0d at the first clk_cfg edge after it, %0d at the second, %0d at the third, %0d after it with read data 0",
             counts[0], counts[1], counts[2], counts[3], counts[4]);
    if (counts[1] == 0 || counts[2] == 0)
      fail("bench error: no acknowledge at the first or the second clk_cfg edge after a core reset");
  endtask

  // a read of SLOPE_DATA abandoned by a register-port reset advanced the index once or not at all
  task automatic resolve_index();
    logic [31:0] value;
    read_raw(ADDR_SLOPE_INDEX, value);
    if (index_unknown) begin
      if (value[7:0] != shadow_index && value[7:0] != 8'(shadow_index + 1))
        fail($sformatf("SLOPE_INDEX %0d after an abandoned read at %0d", value, shadow_index));
      shadow_index = value[7:0];
    end else if (value != {24'b0, shadow_index}) begin
      fail($sformatf("SLOPE_INDEX %0d, expected %0d", value, shadow_index));
    end
    index_unknown = 0;
  endtask

  task automatic load_steps_again();
    write_steps(saved_steps);
  endtask

  task automatic finish_run(int count);
    wait_spectra(count, 5, 40000);
    source_drain();
    stop_run(4000);
  endtask

  task automatic test_resets();
    int length;
    int passes_before;
    logic [31:0] value;
    logic [31:0] written;

    load_realistic();
    foreach (saved_steps[s])
      saved_steps[s] = shadow_step[s];
    sink_ready_percent = 100;
    latency_limit = NEVER;
    source_reset_with_core = 1;

    // length of an undisturbed transfer
    reg_write(ADDR_SLOPE_INDEX, 9);
    force_no_hold = 1;
    reg_check(ADDR_SLOPE_DATA);
    length = xfer_cfg_cycles;
    $display("a transfer takes %0d clk_cfg cycles to the fall of cfg_ack", length);

    // each reset alone in each cycle of a transfer, core idle
    for (int edge_number = 0; edge_number <= length + 1; edge_number++)
      for (int kind = 0; kind < 4; kind++)
        transfer_under_reset(kind[0], kind[1], edge_number);
    $display("reset sweep: core reset %0d performed before it, %0d after it, %0d dropped; register-port reset %0d performed, %0d abandoned",
             outcomes_before, outcomes_after, outcomes_dropped, outcomes_performed, outcomes_skipped);

    // core reset just before the acknowledge of an ID read
    sweep_id_read();
    check_reset_values();
    load_steps_again();

    // register-port reset alone in mid-traffic
    start_run();
    source_limit = -1;
    source_on = 1;
    wait_passes(passes_checked + 1, 5, 30000);
    for (int k = 0; k < 4; k++) begin
      fork
        read_maybe(k[0] ? ADDR_SLOPE_DATA : ADDR_STATUS);
        pulse_cfg_reset(jitter_ns(4 * CFG_PERIOD_NS));
      join
      after_reset_edge();
      resolve_index();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_SPECTRA);
      reg_check(ADDR_STEP + k);
      wait_cycles($urandom_range(300, 50));
    end
    passes_before = passes_checked;
    wait_passes(passes_checked + 1, 5, 30000);

    // core reset alone in mid-traffic, while beats flow
    while (!(m_axis_tvalid && out_index > 10))
      @(posedge clk_core);
    fork
      pulse_core_reset(jitter_ns(core_period_ns));
      begin
        wait_cycles($urandom_range(12, 0));
        read_raw(ADDR_STATUS, value);
        if (value != 0 && !value[RUNNING])
          fail($sformatf("STATUS %h across a core reset", value));
      end
    join
    after_reset_edge();
    reg_check(ADDR_STATUS);
    check_reset_values();
    load_steps_again();
    start_run();
    finish_run(66);

    // both resets from a random state
    start_run();
    source_limit = -1;
    source_on = 1;
    wait_spectra($urandom_range(70, 6), 5, 30000);
    wait_cycles($urandom_range(200, 0));
    written = $urandom;
    fork
      pulse_core_reset(jitter_ns(100.0));
      pulse_cfg_reset(jitter_ns(100.0));
      begin
        logic [31:0] ignored;
        bit acknowledged;
        wait_cycles($urandom_range(6, 0));
        bare_access(1, ADDR_SLOPE_INDEX, written, CONTROL_NONE, ignored, acknowledged);
      end
    join
    after_reset_edge();
    read_raw(ADDR_SLOPE_INDEX, value);
    if (value != 0 && value != {24'b0, written[7:0]})
      fail($sformatf("SLOPE_INDEX %h after both resets, wrote %h", value, written));
    shadow_index = value[7:0];
    reg_check(ADDR_STATUS);
    check_reset_values_except_steps_index();
    for (int s = 0; s < SUBBANDS; s++)
      reg_check(ADDR_STEP + s);
    load_steps_again();
    start_run();
    finish_run(64);
    if (passes_checked < passes_before + 4)
      fail("too few passes checked");

    // both resets straight to their flops in test mode, then back
    for (int mode = 1; mode >= 0; mode--) begin
      #(jitter_ns(CFG_PERIOD_NS));
      rst_cfg_n = 0;
      assert_core_reset();
      #(RESET_MIN_NS);
      test_mode = mode[0];
      fork
        #(jitter_ns(CFG_PERIOD_NS)) rst_core_n = 1;
        #(jitter_ns(CFG_PERIOD_NS)) rst_cfg_n = 1;
      join
      after_reset_edge();
      reg_check(ADDR_STATUS);
      check_reset_values();
      reg_write(ADDR_STEP + mode, $urandom);
      reg_check(ADDR_STEP + mode);
    end

    // the slope table survives every reset
    reg_write(ADDR_SLOPE_INDEX, 0);
    for (int i = 0; i < CHANNELS; i++)
      reg_check(ADDR_SLOPE_DATA);
    reg_check(ADDR_SLOPE_INDEX);
  endtask

  task automatic check_reset_values_except_steps_index();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPECTRA);
  endtask

  // realignment after a core reset in mid-spectrum
  task automatic test_realign();
    load_realistic();
    foreach (saved_steps[s])
      saved_steps[s] = shadow_step[s];
    sink_ready_percent = 100;
    latency_limit = NEVER;
    source_reset_with_core = 0;
    start_run();
    source_limit = -1;
    source_on = 1;
    wait_spectra($urandom_range(40, 18), 5, 30000);
    forever begin
      @(input_event);
      if (model.beat_index == 13 && !model.discarding)
        break;
    end
    pulse_core_reset(jitter_ns(core_period_ns - 1.0));
    if (s_axis_tvalid !== 1)
      fail("bench error: beat 13 not held");
    after_reset_edge();
    reg_check(ADDR_STATUS);
    check_reset_values();
    load_steps_again();
    start_run();
    finish_run(66);
    if (framing_events != 1)
      fail($sformatf("%0d framing faults, expected the one from realignment", framing_events));
    reg_check(ADDR_STATUS);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 13.333;
    void'($urandom(seed));
    dd_sync_jitter_pkg::start($test$plusargs("sync_jitter"), seed);

    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    cfg_phase_ns = jitter_ns(CFG_PERIOD_NS);

    cycle = 0;
    watchdog_limit = test_name == "winddown" ? 3000000 : 400000;
    monitors_on = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    phase = PHASE_IDLE;
    run_live = 0;
    status_loose = 0;
    run_id = 0;
    prior_run_spectra = 0;
    clear_req = NEVER;
    clear_ack = NEVER;
    set_req = NEVER;
    set_ack = NEVER;
    control_kind = CONTROL_NONE;
    warm_end_cycle = NEVER;
    continued_runs = 0;
    restarted_runs = 0;
    input_last_cycle = 0;
    input_seen = 0;
    input_rate_check = 0;
    boundary_cycle = 0;
    spectrum_first_cycle = 0;
    last_accept_cycle = 0;
    first_accept_cycle = NEVER;
    spectra_total = 0;
    framing_events = 0;
    source_on = 0;
    source_restart = 0;
    source_reset_with_core = 1;
    source_idle_percent = 0;
    source_period = 0;
    source_next_start = 0;
    source_limit = -1;
    source_beat = 0;
    source_length = BEATS_PER_SPECTRUM;
    source_marks = 1;
    source_in_spectrum = 0;
    source_wait = 0;
    source_pause = 0;
    source_valid = 0;
    source_data = 0;
    source_last = 0;
    sink_ready = 0;
    master_req = 0;
    master_we = 0;
    master_addr = 0;
    master_wdata = 0;
    foreach (source_gaps[j])
      source_gaps[j] = 0;
    out_pass = WARMUP_PASSES;
    out_index = 0;
    out_beats = 0;
    passes_checked = 0;
    beats_checked = 0;
    prior_valid = 0;
    prior_ready = 0;
    prior_data = 0;
    prior_last = 0;
    sink_ready_percent = 100;
    sink_hold_low = 0;
    stall_last = 0;
    latency_max = 0;
    latency_limit = NEVER;
    recover_from = NEVER;
    recovered_max = 0;
    recovered_beats = 0;
    first_beat_time_ps = 0;
    last_accept_ns = 0;
    monitor_req = 0;
    monitor_ack = 0;
    monitor_we = 0;
    monitor_wait = 0;
    monitor_acks = 0;
    monitor_reset = 0;
    monitor_data = 0;
    core_reset_edges = 0;
    requests_seen = 0;
    acks_seen = 0;
    access_longest = 0;
    cfg_done_time = -1.0;
    xfer_ack_time = -1.0;
    reset_assert_time = -1.0;
    force_zero_gap = 0;
    force_no_hold = 0;
    index_unknown = 0;
    outcomes_before = 0;
    outcomes_after = 0;
    outcomes_dropped = 0;
    outcomes_performed = 0;
    outcomes_skipped = 0;
    shadow_run = 0;
    shadow_index = 0;
    foreach (shadow_step[s])
      shadow_step[s] = 0;
    foreach (shadow_slope[ch]) begin
      shadow_slope[ch] = 0;
      slope_known[ch] = 0;
    end
    foreach (sticky_set_cycle[b])
      sticky_set_cycle[b] = -NEVER;
    sticky_settle(DELAY, 0);
    sticky_settle(REFUSED, 0);
    sticky_settle(FRAMING, 0);
    model = new(32);

    fork
      run_core_clock();
      run_cfg_clock();
    join_none

    initial_reset();
    read_identity();
    check_reset_values();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "slow": test_slow();
      "registers": test_registers();
      "delays": test_delays();
      "framing": test_framing();
      "winddown": test_winddown();
      "resets": test_resets();
      "stall": test_stall();
      "realign": test_realign();
      default: fail({"unknown test ", test_name});
    endcase

    if (beats_checked == 0 && test_name != "registers")
      fail("no output beat checked");
    $display("%s: %0d beats in %0d passes checked, %0d spectra, %0d register requests, %0d cycles",
             test_name, beats_checked, passes_checked, spectra_total, requests_seen, cycle);
    if (requests_seen != acks_seen && test_name != "resets")
      fail($sformatf("%0d requests, %0d acknowledges", requests_seen, acks_seen));
    if (dd_sync_jitter_pkg::enabled) begin
      if (dd_sync_jitter_pkg::synchronizers == 0)
        $display("synchronizer jitter: not modelled, as the synchronizers were built without DD_SYNC_JITTER");
      else if (dd_sync_jitter_pkg::late == 0)
        fail("synchronizer jitter enabled, but no change settled late");
      else
        $display("synchronizer jitter: %0d of %0d sampled changes settled a cycle late, in %0d synchronizers; longest access %0d clk_cfg cycles",
                 dd_sync_jitter_pkg::late, dd_sync_jitter_pkg::changes, dd_sync_jitter_pkg::synchronizers,
                 access_longest);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
