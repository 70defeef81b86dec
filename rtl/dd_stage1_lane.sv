module dd_stage1_lane (
  input  logic        clk,
  input  logic [95:0] history_bytes,
  input  logic [3:0]  coarse_delay,
  input  logic        first,
  input  logic        last,
  output logic [51:0] partials
);

  localparam int PARTIAL_BITS = 13;

  logic [7:0]              sample_byte [4];
  logic [PARTIAL_BITS-1:0] accumulator [4];
  logic [PARTIAL_BITS-1:0] sum [4];

  // sample 4q+k uses spectrum 4q+k-d1, which is byte 8+k-d1 of the history word
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sample_byte[k] <= history_bytes[8*(8 + k - int'(coarse_delay)) +: 8];
    end
  end

  // subband sums
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[k] = (first ? '0 : accumulator[k]) + PARTIAL_BITS'(sample_byte[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      accumulator[k] <= sum[k];
      if (last) begin
        partials[PARTIAL_BITS*k +: PARTIAL_BITS] <= sum[k];
      end
    end
  end

endmodule
