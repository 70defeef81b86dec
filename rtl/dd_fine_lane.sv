module dd_fine_lane (
  input  logic         clk,
  input  logic [255:0] window,
  input  logic [3:0]   offset,
  input  logic [1:0]   select_phase,
  input  logic         select_clear,
  input  logic         add_enable,
  output logic [63:0]  sums
);

  logic [3:0]  slot;
  logic [15:0] selected;
  logic        add_clear;
  logic [15:0] accumulator [4];
  logic [15:0] head_sum;

  // slot offset + k of the window
  assign slot = offset + {2'b00, select_phase};

  // the clear is copied here to keep its broadcast off the adder path. the gated clock always ticks
  // in the select cycle before an add, so the copy is fresh whenever add_enable is high.
  always_ff @(posedge clk) begin
    selected <= window[16*slot +: 16];
    add_clear <= select_clear;
  end

  // the accumulators rotate on every add, so the adder always works on the head and the loop holds
  // no select mux. after the four adds of a step they are back in sample order.
  assign head_sum = (add_clear ? 16'd0 : accumulator[0]) + selected;

  always_ff @(posedge clk) begin
    if (add_enable) begin
      accumulator[0] <= accumulator[1];
      accumulator[1] <= accumulator[2];
      accumulator[2] <= accumulator[3];
      accumulator[3] <= head_sum;
    end
  end

  assign sums = {accumulator[3], accumulator[2], accumulator[1], accumulator[0]};

endmodule
