module dd_delay_gen #(
  parameter int FINE_LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step_we,
  input  logic [2:0]              step_sel,
  input  logic [15:0]             step_wdata,
  output logic [8*16-1:0]         steps,
  input  logic                    slope_we,
  input  logic                    slope_re,
  input  logic [7:0]              slope_addr,
  input  logic [15:0]             slope_wdata,
  output logic [15:0]             slope_rdata,
  input  logic                    slope_read_enable,
  input  logic [7:0]              slope_read_channel,
  output logic [31:0]             coarse_delays,
  input  logic                    base_load,
  input  logic [2:0]              base_coarse,
  input  logic [2:0]              base_subband,
  input  logic                    fetch,
  output logic [5:0]              window_base,
  output logic [FINE_LANES*4-1:0] fine_offsets,
  output logic                    set_delay
);

  localparam int COARSE_DMS = 8;
  localparam int GROUPS = FINE_LANES / 8;
  localparam logic [4:0] COARSE_LIMIT = 5'd8;
  localparam logic [8:0] FINE_LIMIT = 9'd48;
  localparam logic [5:0] OFFSET_LIMIT = 6'd12;
  localparam logic [7:0] HALF_BASE_FLOOR = 8'd6;
  localparam logic [7:0] HALF_BASE_LIMIT = 8'd24;

  // register-port side of the slope table
  logic        prefetch;
  logic        prefetch_valid;
  logic [7:0]  prefetch_address;
  logic [2:0]  prefetch_stage;
  logic [31:0] port0_rdata;

  // stage 1
  logic [31:0] slope_word;
  logic [15:0] slope_value;
  logic [3:0]  slope_stage;
  logic [4:0]  coarse_raw [COARSE_DMS];
  logic        coarse_clamped;

  // window base
  logic [15:0] base_step_value;
  logic [2:0]  base_coarse_reg;
  logic [19:0] base_multiple;
  logic [7:0]  half_base;

  // fine offsets
  logic [15:0] offset_step_value;
  logic [2:0]  offset_coarse;
  logic [5:0]  offset_base;
  logic [3:0]  fetch_stage;
  logic [18:0] step_multiple [8];
  logic [18:0] coarse_multiple;
  logic [24:0] group_start [GROUPS];
  logic [24:0] lane_sum [FINE_LANES];
  logic [8:0]  lane_delay [FINE_LANES];
  logic [6:0]  lane_spread [FINE_LANES];
  logic [FINE_LANES-1:0] lane_behind;
  logic [FINE_LANES-1:0] lane_clamped;
  logic [FINE_LANES-1:0] lane_report;
  logic        coarse_report;

  // step registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (step_we && step_sel == 3'(s)) begin
          steps[16*s +: 16] <= step_wdata;
        end
      end
    end
  end

  // the register file samples slope data two cycles after its request, a cycle sooner than a read
  // through the registered macro pins, so port 0 reads the entry at SLOPE_INDEX ahead whenever the
  // index moves or the table is written.
  assign prefetch = !slope_we && (!prefetch_valid || (prefetch_address != slope_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_address <= 8'd0;
      prefetch_stage <= 3'd0;
    end else begin
      prefetch_stage <= {prefetch_stage[1:0], prefetch};
      if (slope_we) begin
        prefetch_valid <= 1'b0;
      end else if (prefetch) begin
        prefetch_valid <= 1'b1;
        prefetch_address <= slope_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_stage[2]) begin
      slope_rdata <= port0_rdata[15:0];
    end
  end

  slope_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    !slope_re || (prefetch_valid && (prefetch_address == slope_addr) && (prefetch_stage == 3'd0)));

  dd_sram_256x32 #(
    .PORT0_READ (1'b1)
  ) u_slope_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .port0_enable  (slope_we || prefetch),
    .port0_write   (slope_we),
    .port0_address (slope_addr),
    .port0_mask    (4'b1111),
    .port0_wdata   ({16'd0, slope_wdata}),
    .port0_rdata   (port0_rdata),
    .port1_enable  (slope_read_enable),
    .port1_address (slope_read_channel),
    .port1_rdata   (slope_word)
  );

  // coarse delays, d1 = min(8, (c * slope + 2^13) >> 14)
  assign slope_value = slope_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_stage <= 4'd0;
    end else begin
      slope_stage <= {slope_stage[2:0], slope_read_enable};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COARSE_DMS; c++) begin
      coarse_raw[c] <= 5'((19'(c) * 19'(slope_value) + 19'd8192) >> 14);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COARSE_DMS; c++) begin
      coarse_delays[4*c +: 4] <= (coarse_raw[c] > COARSE_LIMIT) ? 4'(COARSE_LIMIT) : coarse_raw[c][3:0];
    end
  end

  always_comb begin
    coarse_clamped = 1'b0;
    for (int c = 0; c < COARSE_DMS; c++) begin
      coarse_clamped = coarse_clamped || (coarse_raw[c] > COARSE_LIMIT);
    end
  end

  // window base of the step in the base slot. half the even ceiling of
  // d2max = ((F*(c+1) - 1) * step + 2^15) >> 16 is ((F*(c+1) - 1) * step + 3 * 2^15) >> 17, so the
  // rounding rides on the same adder. clamping d2max at 48 first gives the same base.
  always_ff @(posedge clk) begin
    if (base_load) begin
      base_step_value <= steps[16*base_subband +: 16];
      base_coarse_reg <= base_coarse;
    end
  end

  always_ff @(posedge clk) begin
    base_multiple <= (20'(base_coarse_reg) + 20'd1) * 20'(base_step_value);
    half_base <= 8'((25'(FINE_LANES) * 25'(base_multiple) - 25'(base_step_value) + 25'd98304) >> 17);
    if (half_base > HALF_BASE_LIMIT) begin
      window_base <= {HALF_BASE_LIMIT[4:0], 1'b0};
    end else if (half_base < HALF_BASE_FLOOR) begin
      window_base <= {HALF_BASE_FLOOR[4:0], 1'b0};
    end else begin
      window_base <= {half_base[4:0], 1'b0};
    end
  end

  // fine offsets of the step being fetched, landing with its window four cycles later
  always_ff @(posedge clk) begin
    if (fetch) begin
      offset_step_value <= base_step_value;
      offset_coarse <= base_coarse_reg;
      offset_base <= window_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 4'd0;
    end else begin
      fetch_stage <= {fetch_stage[2:0], fetch};
    end
  end

  // (F*c + 8g + r) * step + 2^15 as group start plus r * step
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      step_multiple[r] <= 19'(r) * 19'(offset_step_value);
    end
    coarse_multiple <= 19'(offset_coarse) * 19'(offset_step_value);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_start[g] <= 25'(FINE_LANES) * 25'(coarse_multiple) + {3'd0, step_multiple[g], 3'd0} + 25'd32768;
    end
  end

  always_comb begin
    for (int f = 0; f < FINE_LANES; f++) begin
      lane_sum[f] = group_start[f / 8] + 25'(step_multiple[f % 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FINE_LANES; f++) begin
      lane_delay[f] <= lane_sum[f][24:16];
    end
  end

  // a lane with d2 at or above the base must be clamped at 48, and then the base is 48 too, so its
  // offset is 0. otherwise offset = min(12, base - d2).
  always_comb begin
    for (int f = 0; f < FINE_LANES; f++) begin
      lane_spread[f] = {1'b0, offset_base} - {1'b0, lane_delay[f][5:0]};
      lane_behind[f] = (lane_delay[f][8:6] != 3'd0) || lane_spread[f][6];
      lane_clamped[f] = (lane_delay[f] > FINE_LIMIT) || (!lane_behind[f] && (lane_spread[f][5:0] > OFFSET_LIMIT));
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[3]) begin
      for (int f = 0; f < FINE_LANES; f++) begin
        if (lane_behind[f]) begin
          fine_offsets[4*f +: 4] <= 4'd0;
        end else if (lane_spread[f][5:0] > OFFSET_LIMIT) begin
          fine_offsets[4*f +: 4] <= 4'(OFFSET_LIMIT);
        end else begin
          fine_offsets[4*f +: 4] <= lane_spread[f][3:0];
        end
      end
    end
  end

  // clamp reports
  // each lane's clamp is registered beside its offset and gathered a cycle later, because the
  // lanes' offset registers are spread over the north strip and one gate tree across them missed
  // the period with routed wires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_report <= 1'b0;
      lane_report <= '0;
    end else begin
      coarse_report <= slope_stage[3] && coarse_clamped;
      for (int f = 0; f < FINE_LANES; f++) begin
        lane_report[f] <= fetch_stage[3] && lane_clamped[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_delay <= 1'b0;
    end else begin
      set_delay <= coarse_report || (lane_report != '0);
    end
  end

endmodule
