module dd_output #(
  parameter int FINE_LANES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     handover,
  input  logic                     handover_last,
  input  logic [FINE_LANES*64-1:0] sums,
  output logic                     holding_empty,
  output logic                     idle,
  output logic [127:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready
);

  localparam int GROUPS = FINE_LANES / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [FINE_LANES*64-1:0] holding;
  logic                     holding_valid;
  logic                     holding_last;
  logic [1:0]               beat_sample;
  logic [GROUP_BITS-1:0]    beat_group;
  logic                     final_group;
  logic                     push;
  logic [127:0]             beat_data;
  logic                     beat_last;
  logic [127:0]             skid_data;
  logic                     skid_last;
  logic                     skid_valid;
  logic                     out_free;

  // holding buffer, lane f sample k at bits 64f+16k
  always_ff @(posedge clk) begin
    if (handover) begin
      holding <= sums;
    end
  end

  // beat order: sample k, then fine group g
  assign final_group = beat_group == GROUP_BITS'(GROUPS - 1);
  assign push = holding_valid && !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
      holding_last <= 1'b0;
      beat_sample <= 2'd0;
      beat_group <= '0;
    end else if (handover) begin
      holding_valid <= 1'b1;
      holding_last <= handover_last;
      beat_sample <= 2'd0;
      beat_group <= '0;
    end else if (push) begin
      if (final_group) begin
        beat_group <= '0;
        beat_sample <= beat_sample + 2'd1;
        if (beat_sample == 2'd3) begin
          holding_valid <= 1'b0;
        end
      end else begin
        beat_group <= beat_group + GROUP_BITS'(1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_data[16*i +: 16] = holding[64*(8*int'(beat_group) + i) + 16*int'(beat_sample) +: 16];
    end
  end

  assign beat_last = holding_last && final_group && (beat_sample == 2'd3);
  assign holding_empty = !holding_valid;

  // output register with a skid entry, so that m_axis_tready only steers one mux level
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= skid_last;
        m_axis_tdata <= skid_data;
      end else if (push) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= beat_last;
        m_axis_tdata <= beat_data;
      end else begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
        m_axis_tdata <= '0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && push) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  assign idle = !holding_valid && !skid_valid && !m_axis_tvalid;

endmodule
