// the mutant clears offset_coarse[2] in every cycle without a fetch, and only the cycle after a fetch
// reads it. each stage of the offset pipeline is alike in both copies while its fetch_stage bit marks
// a fetched step. pdr needs these terms to converge within the proof's limit.
// the frontend pads the group and lane arrays to a power of two words, so only the low words count.
module delay_offsets_relation (
  (* miter = "gold.u_delay.fetch_stage" *)     input [3:0]   fetch_stage,
  (* miter = "gold.u_delay.offset_coarse" *)   input [2:0]   gold_coarse,
  (* miter = "gate.u_delay.offset_coarse" *)   input [2:0]   gate_coarse,
  (* miter = "gold.u_delay.coarse_multiple" *) input [18:0]  gold_multiple,
  (* miter = "gate.u_delay.coarse_multiple" *) input [18:0]  gate_multiple,
  (* miter = "gold.u_delay.group_start[0]" *)  input [99:0]  gold_group,
  (* miter = "gate.u_delay.group_start[0]" *)  input [99:0]  gate_group,
  (* miter = "gold.u_delay.lane_delay[0]" *)   input [287:0] gold_delay,
  (* miter = "gate.u_delay.lane_delay[0]" *)   input [287:0] gate_delay
);

  localparam int GROUP_BITS = 3 * 25;
  localparam int DELAY_BITS = 24 * 9;

  always @* begin
    if (fetch_stage[0])
      assert (gold_coarse == gate_coarse);
    if (fetch_stage[1])
      assert (gold_multiple == gate_multiple);
    if (fetch_stage[2])
      assert (gold_group[GROUP_BITS-1:0] == gate_group[GROUP_BITS-1:0]);
    if (fetch_stage[3])
      assert (gold_delay[DELAY_BITS-1:0] == gate_delay[DELAY_BITS-1:0]);
  end

endmodule
