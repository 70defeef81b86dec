module dd_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  output logic        running,
  output logic        warmup,
  output logic [31:0] spectra,
  input  logic [7:0]  next_group,
  input  logic        spectrum_accepted,
  input  logic        group_written,
  input  logic        input_stopped,
  output logic        run_start,
  output logic        history_allow,
  output logic        slope_read_enable,
  output logic [7:0]  slope_read_channel,
  output logic        history_read_enable,
  output logic [7:0]  history_read_channel,
  output logic [1:0]  history_read_pass,
  output logic        stage1_enable,
  output logic        stage1_first,
  output logic        stage1_last,
  output logic        partial_write_start,
  output logic [2:0]  partial_write_subband,
  output logic [3:0]  partial_write_pass,
  input  logic        partial_pass_done,
  output logic        base_load,
  output logic [2:0]  base_coarse,
  output logic [2:0]  base_subband,
  output logic        fetch,
  output logic [3:0]  fetch_pass,
  output logic [2:0]  fetch_coarse,
  output logic [2:0]  fetch_subband,
  output logic        fine_enable,
  output logic [1:0]  select_phase,
  output logic        select_clear,
  output logic        add_enable,
  output logic        handover,
  output logic        handover_last,
  input  logic        holding_empty,
  input  logic        output_idle
);

  localparam logic [7:0] FIRST_SENT_PASS = 8'd14;
  localparam logic [5:0] LAST_STEP = 6'd63;
  localparam logic [5:0] RECOVERY_STEP = 6'd48;

  logic        finished;

  // stage-1 state
  logic [7:0]  groups_written;
  logic [7:0]  stage1_pass;
  logic [7:0]  stage1_passes_done;
  logic        stage1_active;
  logic [7:0]  stage1_channel;
  logic [7:0]  stage1_candidate;
  logic [7:0]  lag_target;
  logic [7:0]  stage2_lead;
  logic        stage1_start;
  logic [7:0]  writer_lead;
  logic [7:0]  writer_lag_target;
  logic [7:0]  writer_stage2_lead;
  logic [1:0]  issue_valid;
  logic [7:0]  issue_channel [2];
  logic [3:0]  issue_pass [2];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_first;
  logic [3:0]  lane_last;
  logic [2:0]  lane_subband [4];
  logic [3:0]  lane_pass [4];

  // stage-2 state
  logic [1:0]  advance_wait;
  logic        can_advance;
  logic        run_ok;
  logic        do_run;
  logic        do_fetch;
  logic        do_base;
  logic [7:0]  next_base_pass;
  logic [5:0]  next_base_step;
  logic        base_valid;
  logic [7:0]  base_pass;
  logic [5:0]  base_step;
  logic        base_available;
  logic [7:0]  base_lead;
  logic        fetch_valid;
  logic [7:0]  fetch_slot_pass;
  logic [5:0]  fetch_step;
  logic [7:0]  stage2_pass;
  logic [5:0]  stage2_step;
  logic        warm;
  logic        select_active;
  logic        select_final;
  logic        add_final;
  logic        handover_due;
  logic        handover_ready;
  logic        handover_suppress;
  logic [2:0]  handover_coarse;
  logic        handover_start;

  // run control
  assign run_start = run && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      spectra <= 32'd0;
    end else if (run_start) begin
      running <= 1'b1;
      spectra <= 32'd0;
    end else begin
      if (finished) begin
        running <= 1'b0;
      end
      if (spectrum_accepted) begin
        spectra <= spectra + 32'd1;
      end
    end
  end

  assign warmup = running && !warm;

  // a run ends when the input has stopped and every pass whose spectra are in has been sent
  assign finished = input_stopped && !stage1_active && (groups_written == stage1_pass)
                    && (stage1_passes_done == stage1_pass) && (stage2_pass == stage1_pass)
                    && (stage2_step == 6'd0) && !select_active && !add_enable
                    && !handover_due && !handover && output_idle;

  // group G overwrites group G-4, which pass G-2 reads last. the writer is four times faster than
  // that pass, so it may start once the pass is past channel 224. the group also waits until stage 1
  // may start pass G-1, which keeps spectra at the input rather than in the history after a stall.
  assign writer_lead = stage1_pass - (next_group - 8'd2);
  assign writer_lag_target = next_group - 8'd3;
  assign writer_stage2_lead = stage2_pass - writer_lag_target;
  assign history_allow = !writer_lead[7] && ((writer_lead != 8'd0) || (stage1_active && (stage1_channel[7:5] == 3'b111)))
                         && !writer_stage2_lead[7] && ((writer_stage2_lead != 8'd0) || (stage2_step > RECOVERY_STEP));

  // stage-1 pass start
  assign stage1_candidate = stage1_active ? stage1_pass + 8'd1 : stage1_pass;
  assign lag_target = stage1_candidate - 8'd2;
  assign stage2_lead = stage2_pass - lag_target;
  assign stage1_start = running && (groups_written != stage1_candidate) && !stage2_lead[7]
                        && ((stage2_lead != 8'd0) || (stage2_step > RECOVERY_STEP))
                        && (!stage1_active || (stage1_channel == 8'd255));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_written <= 8'd0;
      stage1_pass <= 8'd0;
      stage1_passes_done <= 8'd0;
      stage1_active <= 1'b0;
      stage1_channel <= 8'd0;
    end else if (run_start) begin
      groups_written <= 8'd0;
      stage1_pass <= 8'd0;
      stage1_passes_done <= 8'd0;
      stage1_active <= 1'b0;
      stage1_channel <= 8'd0;
    end else begin
      if (group_written) begin
        groups_written <= groups_written + 8'd1;
      end
      if (partial_pass_done) begin
        stage1_passes_done <= stage1_passes_done + 8'd1;
      end
      if (stage1_active && (stage1_channel == 8'd255)) begin
        stage1_pass <= stage1_pass + 8'd1;
      end
      if (stage1_start) begin
        stage1_active <= 1'b1;
        stage1_channel <= 8'd0;
      end else if (stage1_active) begin
        stage1_channel <= stage1_channel + 8'd1;
        if (stage1_channel == 8'd255) begin
          stage1_active <= 1'b0;
        end
      end
    end
  end

  // stage-1 pipeline: slope read, history read two cycles later, lane select, lane add
  assign slope_read_enable = stage1_active;
  assign slope_read_channel = stage1_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 2'b00;
      lane_valid <= 4'd0;
      lane_first <= 4'd0;
      lane_last <= 4'd0;
    end else begin
      issue_valid <= {issue_valid[0], stage1_active};
      lane_valid <= {lane_valid[2:0], issue_valid[1]};
      lane_first <= {lane_first[2:0], issue_valid[1] && (issue_channel[1][4:0] == 5'd0)};
      lane_last <= {lane_last[2:0], issue_valid[1] && (issue_channel[1][4:0] == 5'd31)};
    end
  end

  always_ff @(posedge clk) begin
    issue_channel[0] <= stage1_channel;
    issue_channel[1] <= issue_channel[0];
    issue_pass[0] <= stage1_pass[3:0];
    issue_pass[1] <= issue_pass[0];
    lane_subband[0] <= issue_channel[1][7:5];
    lane_pass[0] <= issue_pass[1];
    for (int i = 1; i < 4; i++) begin
      lane_subband[i] <= lane_subband[i-1];
      lane_pass[i] <= lane_pass[i-1];
    end
  end

  assign history_read_enable = issue_valid[1];
  assign history_read_channel = issue_channel[1];
  assign history_read_pass = issue_pass[1][1:0];

  // lane select three cycles after the history read, add one cycle later
  assign stage1_enable = lane_valid[2] || lane_valid[3];
  assign stage1_first = lane_first[3];
  assign stage1_last = lane_last[3];
  assign partial_write_start = lane_last[3];
  assign partial_write_subband = lane_subband[3];
  assign partial_write_pass = lane_pass[3];

  // three steps are in flight: one in the window-base chain of the delay generator, one being
  // fetched (window and offsets land four cycles later) and one in the lanes. they move together at
  // an advance, at most one every four cycles, so a stall only falls between steps and nothing in
  // flight is lost.
  assign can_advance = advance_wait == 2'd0;
  assign run_ok = fetch_valid && ((fetch_step[2:0] != 3'd0) || !handover_due || handover_suppress || holding_empty);
  assign do_run = can_advance && run_ok;
  assign do_fetch = can_advance && base_valid && base_available && (!fetch_valid || do_run);
  assign do_base = can_advance && running && (!base_valid || do_fetch);

  assign base_lead = stage1_passes_done - base_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_wait <= 2'd0;
      next_base_pass <= 8'd0;
      next_base_step <= 6'd0;
      base_valid <= 1'b0;
      base_pass <= 8'd0;
      base_step <= 6'd0;
      base_available <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_slot_pass <= 8'd0;
      fetch_step <= 6'd0;
      stage2_pass <= 8'd0;
      stage2_step <= 6'd0;
      warm <= 1'b0;
    end else if (run_start) begin
      advance_wait <= 2'd0;
      next_base_pass <= 8'd0;
      next_base_step <= 6'd0;
      base_valid <= 1'b0;
      base_pass <= 8'd0;
      base_step <= 6'd0;
      base_available <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_slot_pass <= 8'd0;
      fetch_step <= 6'd0;
      stage2_pass <= 8'd0;
      stage2_step <= 6'd0;
      warm <= 1'b0;
    end else begin
      base_available <= !base_lead[7] && (base_lead != 8'd0);
      if (do_run || do_fetch || do_base) begin
        advance_wait <= 2'd3;
      end else if (!can_advance) begin
        advance_wait <= advance_wait - 2'd1;
      end
      if (do_base) begin
        base_valid <= 1'b1;
        base_pass <= next_base_pass;
        base_step <= next_base_step;
        next_base_step <= next_base_step + 6'd1;
        if (next_base_step == LAST_STEP) begin
          next_base_pass <= next_base_pass + 8'd1;
        end
      end else if (do_fetch) begin
        base_valid <= 1'b0;
      end
      if (do_fetch) begin
        fetch_valid <= 1'b1;
        fetch_slot_pass <= base_pass;
        fetch_step <= base_step;
      end else if (do_run) begin
        fetch_valid <= 1'b0;
      end
      if (do_run) begin
        stage2_step <= stage2_step + 6'd1;
        if (stage2_step == LAST_STEP) begin
          stage2_pass <= stage2_pass + 8'd1;
        end
        if (fetch_slot_pass == FIRST_SENT_PASS) begin
          warm <= 1'b1;
        end
      end
    end
  end

  assign base_load = do_base;
  assign base_coarse = next_base_step[5:3];
  assign base_subband = next_base_step[2:0];
  assign fetch = do_fetch;
  assign fetch_pass = base_pass[3:0];
  assign fetch_coarse = base_step[5:3];
  assign fetch_subband = base_step[2:0];

  // lanes select in the four cycles after an advance and add one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_phase <= 2'd0;
      select_clear <= 1'b0;
      select_final <= 1'b0;
      add_enable <= 1'b0;
      add_final <= 1'b0;
    end else begin
      if (do_run) begin
        select_active <= 1'b1;
        select_phase <= 2'd0;
        select_clear <= fetch_step[2:0] == 3'd0;
        select_final <= fetch_step[2:0] == 3'd7;
      end else if (select_active) begin
        select_phase <= select_phase + 2'd1;
        if (select_phase == 2'd3) begin
          select_active <= 1'b0;
        end
      end
      add_enable <= select_active;
      add_final <= select_active && select_final && (select_phase == 2'd3);
    end
  end

  assign fine_enable = select_active || add_enable;

  // the sums of a coarse DM go to the holding buffer after the last add, or once the buffer is free.
  // the load is decided a cycle early so that the buffer enable comes straight from a register. the
  // next coarse DM may only start if the load will come before its first add, which overwrites the
  // head accumulator. passes 0 to 13 are not sent.
  assign handover_start = (add_final || handover_ready) && (handover_suppress || holding_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_due <= 1'b0;
      handover_ready <= 1'b0;
      handover_suppress <= 1'b0;
      handover_coarse <= 3'd0;
      handover <= 1'b0;
      handover_last <= 1'b0;
    end else begin
      if (do_run && (fetch_step[2:0] == 3'd7)) begin
        handover_due <= 1'b1;
        handover_suppress <= !warm;
        handover_coarse <= fetch_step[5:3];
      end else if (handover_start) begin
        handover_due <= 1'b0;
      end
      handover_ready <= (add_final || handover_ready) && !handover_start;
      handover <= handover_start && !handover_suppress;
      handover_last <= handover_coarse == 3'd7;
    end
  end

endmodule
