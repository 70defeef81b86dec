// Revision 2 in the cells of the spare sets. The ports are nets of the revision 1 layout. An output
// with a replaces attribute takes every load of the net that it names, whose driver keeps the
// revision 1 value, and the patch reads that value on the input of the same name. A constant is the
// tie cell of the spare's own set. The flops keep their clock, scan data and scan enable, so only
// their D, RESET_B and Q are given. An instance takes the spare sets of the unit that begins its
// name first, and the stall repeaters take any set.
module dedisp_rev2_patch (
  input  wire        clk_core,
  input  wire        rst_core_sync_n,
  input  wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  input  wire        spectrum_accepted,
  input  wire        run_start,
  input  wire        core_req,
  input  wire        core_we,
  input  wire [7:0]  core_addr,
  input  wire [8:7]  core_wdata,
  input  wire [31:0] core_rdata,
  input  wire        \u_regs/slope_read_stage[1] ,
  (* replaces = "core_rdata[7]" *)
  output wire        read_data_7,
  (* replaces = "core_rdata[8]" *)
  output wire        read_data_8,
  (* replaces = "core_rdata[9]" *)
  output wire        read_data_9
);

  wire stall_next;
  wire stall_delayed;
  wire stall_event;
  wire stall_far_1;
  wire stall_far_2;
  wire stall_far_3;
  wire stall_far_4;
  wire stall_far_5;
  wire stall_far_6;
  wire stall_far_7;
  wire stall_far_8;
  wire stall_far_9;
  wire stall_far_10;
  wire stall_far_11;
  wire stall_far_12;
  wire stall_far_13;

  wire \u_writer/slow_gap[0] ;
  wire \u_writer/slow_gap[1] ;
  wire \u_writer/slow_gap[2] ;
  wire \u_writer/slow_gap[3] ;
  wire \u_writer/slow_gap[4] ;
  wire \u_writer/slow_gap[5] ;
  wire \u_writer/slow_gap[6] ;
  wire \u_writer/slow_gap_valid ;
  wire accepted;
  wire set_slow;
  wire set_slow_far;
  wire gap_top_n;
  wire gap_full;
  wire gap_counting;
  wire gap_pair_01_n;
  wire gap_pair_23_n;
  wire gap_pair_45_n;
  wire gap_quad_0123;
  wire gap_carry_1_n;
  wire gap_carry_2;
  wire gap_carry_3_n;
  wire gap_carry_4_n;
  wire gap_carry_5;
  wire gap_carry_6;
  wire gap_kept_0_n;
  wire gap_kept_1_n;
  wire gap_kept_2_n;
  wire gap_kept_3_n;
  wire gap_kept_4_n;
  wire gap_kept_5_n;
  wire gap_kept_6_n;
  wire gap_next_0;
  wire gap_next_1;
  wire gap_next_2;
  wire gap_next_3;
  wire gap_next_4;
  wire gap_next_5;
  wire gap_next_6;
  wire gap_seen_n;
  wire gap_valid_next;
  wire slow_seen_n;
  wire slow_next;

  wire \u_regs/status_stalled ;
  wire \u_regs/status_slow ;
  wire address_76_zero;
  wire address_54_zero;
  wire address_32_zero;
  wire request_word_n;
  wire request_word;
  wire address_upper_n;
  wire address_lower_n;
  wire status_request;
  wire status_write;
  wire read_free;
  wire status_read;
  wire stalled_clear_n;
  wire slow_clear_n;
  wire stalled_next_n;
  wire stalled_next;
  wire status_slow_next_n;
  wire status_slow_next;
  wire stalled_read_n;
  wire identity_read;
  wire slow_or_identity_n;
  wire read_sum_7_n;
  wire read_sum_8_n;
  wire read_sum_9_n;

  // stall event
  sky130_fd_sc_hd__mux2_1 output_stall_gate (.A0(m_axis_tvalid), .A1(1'b0), .S(m_axis_tready), .X(stall_next));
  // The delay cell holds the port path from m_axis_tready, which arrives at the clock's mean at the
  // fast corner and missed hold by 57 ps without it.
  sky130_fd_sc_hd__dlygate4sd3_1 output_stall_delay (.A(stall_next), .X(stall_delayed));
  sky130_fd_sc_hd__sdfrtp_1 output_stall_event (.CLK(clk_core), .D(stall_delayed), .RESET_B(rst_core_sync_n), .Q(stall_event));
  sky130_fd_sc_hd__buf_4 output_stall_repeater (.A(stall_event), .X(stall_far_1));

  // The stall event crosses the die to dd_regs through repeaters in the spare sets along the way.
  // A buf_4 drives about 100 fF within the slew limit at the slow corner, some 350 um of wire in the
  // north strip, so the chain takes twelve of them.
  sky130_fd_sc_hd__buf_4 stall_repeater_2 (.A(stall_far_1), .X(stall_far_2));
  sky130_fd_sc_hd__buf_4 stall_repeater_3 (.A(stall_far_2), .X(stall_far_3));
  sky130_fd_sc_hd__buf_4 stall_repeater_4 (.A(stall_far_3), .X(stall_far_4));
  sky130_fd_sc_hd__buf_4 stall_repeater_5 (.A(stall_far_4), .X(stall_far_5));
  sky130_fd_sc_hd__buf_4 stall_repeater_6 (.A(stall_far_5), .X(stall_far_6));
  sky130_fd_sc_hd__buf_4 stall_repeater_7 (.A(stall_far_6), .X(stall_far_7));
  sky130_fd_sc_hd__buf_4 stall_repeater_8 (.A(stall_far_7), .X(stall_far_8));
  sky130_fd_sc_hd__buf_4 stall_repeater_9 (.A(stall_far_8), .X(stall_far_9));
  sky130_fd_sc_hd__buf_4 stall_repeater_10 (.A(stall_far_9), .X(stall_far_10));
  sky130_fd_sc_hd__buf_4 stall_repeater_11 (.A(stall_far_10), .X(stall_far_11));
  sky130_fd_sc_hd__buf_4 stall_repeater_12 (.A(stall_far_11), .X(stall_far_12));
  sky130_fd_sc_hd__buf_4 stall_repeater_13 (.A(stall_far_12), .X(stall_far_13));

  // spectrum_accepted comes from a flop of the writer, which cannot drive nine more loads
  sky130_fd_sc_hd__buf_4 writer_accepted (.A(spectrum_accepted), .X(accepted));

  // gap count, held at 100 (bits 6, 5 and 2)
  sky130_fd_sc_hd__nand2_2 writer_gap_top (.A(\u_writer/slow_gap[6] ), .B(\u_writer/slow_gap[5] ), .Y(gap_top_n));
  sky130_fd_sc_hd__mux2_1 writer_gap_full (.A0(\u_writer/slow_gap[2] ), .A1(1'b0), .S(gap_top_n), .X(gap_full));
  sky130_fd_sc_hd__inv_2 writer_gap_counting (.A(gap_full), .Y(gap_counting));

  // carries
  sky130_fd_sc_hd__nand2_2 writer_gap_pair_01 (.A(\u_writer/slow_gap[0] ), .B(\u_writer/slow_gap[1] ), .Y(gap_pair_01_n));
  sky130_fd_sc_hd__nand2_2 writer_gap_pair_23 (.A(\u_writer/slow_gap[2] ), .B(\u_writer/slow_gap[3] ), .Y(gap_pair_23_n));
  sky130_fd_sc_hd__nand2_2 writer_gap_pair_45 (.A(\u_writer/slow_gap[4] ), .B(\u_writer/slow_gap[5] ), .Y(gap_pair_45_n));
  sky130_fd_sc_hd__nor2_2 writer_gap_quad (.A(gap_pair_01_n), .B(gap_pair_23_n), .Y(gap_quad_0123));
  sky130_fd_sc_hd__nand2_2 writer_gap_carry_1 (.A(gap_counting), .B(\u_writer/slow_gap[0] ), .Y(gap_carry_1_n));
  sky130_fd_sc_hd__nor2_2 writer_gap_carry_2 (.A(gap_full), .B(gap_pair_01_n), .Y(gap_carry_2));
  sky130_fd_sc_hd__nand2_2 writer_gap_carry_3 (.A(gap_carry_2), .B(\u_writer/slow_gap[2] ), .Y(gap_carry_3_n));
  sky130_fd_sc_hd__nand2_2 writer_gap_carry_4 (.A(gap_counting), .B(gap_quad_0123), .Y(gap_carry_4_n));
  sky130_fd_sc_hd__mux2_1 writer_gap_carry_5 (.A0(\u_writer/slow_gap[4] ), .A1(1'b0), .S(gap_carry_4_n), .X(gap_carry_5));
  sky130_fd_sc_hd__nor2_2 writer_gap_carry_6 (.A(gap_carry_4_n), .B(gap_pair_45_n), .Y(gap_carry_6));

  // sums, cleared by each accepted spectrum
  sky130_fd_sc_hd__xor2_1 writer_gap_sum_0 (.A(\u_writer/slow_gap[0] ), .B(gap_full), .X(gap_kept_0_n));
  sky130_fd_sc_hd__xor2_1 writer_gap_sum_1 (.A(\u_writer/slow_gap[1] ), .B(gap_carry_1_n), .X(gap_kept_1_n));
  sky130_fd_sc_hd__xnor2_1 writer_gap_sum_2 (.A(\u_writer/slow_gap[2] ), .B(gap_carry_2), .Y(gap_kept_2_n));
  sky130_fd_sc_hd__xor2_1 writer_gap_sum_3 (.A(\u_writer/slow_gap[3] ), .B(gap_carry_3_n), .X(gap_kept_3_n));
  sky130_fd_sc_hd__xor2_1 writer_gap_sum_4 (.A(\u_writer/slow_gap[4] ), .B(gap_carry_4_n), .X(gap_kept_4_n));
  sky130_fd_sc_hd__xnor2_1 writer_gap_sum_5 (.A(\u_writer/slow_gap[5] ), .B(gap_carry_5), .Y(gap_kept_5_n));
  sky130_fd_sc_hd__xnor2_1 writer_gap_sum_6 (.A(\u_writer/slow_gap[6] ), .B(gap_carry_6), .Y(gap_kept_6_n));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_0 (.A(accepted), .B(gap_kept_0_n), .Y(gap_next_0));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_1 (.A(accepted), .B(gap_kept_1_n), .Y(gap_next_1));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_2 (.A(accepted), .B(gap_kept_2_n), .Y(gap_next_2));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_3 (.A(accepted), .B(gap_kept_3_n), .Y(gap_next_3));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_4 (.A(accepted), .B(gap_kept_4_n), .Y(gap_next_4));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_5 (.A(accepted), .B(gap_kept_5_n), .Y(gap_next_5));
  sky130_fd_sc_hd__nor2_2 writer_gap_next_6 (.A(accepted), .B(gap_kept_6_n), .Y(gap_next_6));

  // in-run flag and set pulse
  sky130_fd_sc_hd__nor2_2 writer_gap_seen (.A(\u_writer/slow_gap_valid ), .B(accepted), .Y(gap_seen_n));
  // An a21oi with A2 tied high serves as the twelfth nor2, since the writer's sets hold only 12.
  sky130_fd_sc_hd__a21oi_1 writer_gap_valid_next (.A1(gap_seen_n), .A2(1'b1), .B1(run_start), .Y(gap_valid_next));
  sky130_fd_sc_hd__nand2_2 writer_slow_seen (.A(accepted), .B(\u_writer/slow_gap_valid ), .Y(slow_seen_n));
  sky130_fd_sc_hd__nor2_2 writer_slow_next (.A(slow_seen_n), .B(gap_counting), .Y(slow_next));

  // gap registers
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_0 (.CLK(clk_core), .D(gap_next_0), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[0] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_1 (.CLK(clk_core), .D(gap_next_1), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[1] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_2 (.CLK(clk_core), .D(gap_next_2), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[2] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_3 (.CLK(clk_core), .D(gap_next_3), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[3] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_4 (.CLK(clk_core), .D(gap_next_4), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[4] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_5 (.CLK(clk_core), .D(gap_next_5), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[5] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_6 (.CLK(clk_core), .D(gap_next_6), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap[6] ));
  sky130_fd_sc_hd__sdfrtp_1 writer_gap_valid (.CLK(clk_core), .D(gap_valid_next), .RESET_B(rst_core_sync_n), .Q(\u_writer/slow_gap_valid ));
  sky130_fd_sc_hd__sdfrtp_1 writer_slow (.CLK(clk_core), .D(slow_next), .RESET_B(rst_core_sync_n), .Q(set_slow));
  sky130_fd_sc_hd__buf_4 writer_slow_repeater (.A(set_slow), .X(set_slow_far));

  // STATUS decode: a request on address 0x02
  sky130_fd_sc_hd__nor2_2 regs_address_76 (.A(core_addr[7]), .B(core_addr[6]), .Y(address_76_zero));
  sky130_fd_sc_hd__nor2_2 regs_address_54 (.A(core_addr[5]), .B(core_addr[4]), .Y(address_54_zero));
  sky130_fd_sc_hd__nor2_2 regs_address_32 (.A(core_addr[3]), .B(core_addr[2]), .Y(address_32_zero));
  sky130_fd_sc_hd__nand2_2 regs_request_bit_1 (.A(core_req), .B(core_addr[1]), .Y(request_word_n));
  sky130_fd_sc_hd__nor2_2 regs_request_word (.A(core_addr[0]), .B(request_word_n), .Y(request_word));
  sky130_fd_sc_hd__nand2_2 regs_address_upper (.A(address_76_zero), .B(address_54_zero), .Y(address_upper_n));
  sky130_fd_sc_hd__nand2_2 regs_address_lower (.A(address_32_zero), .B(request_word), .Y(address_lower_n));
  sky130_fd_sc_hd__nor2_2 regs_status_request (.A(address_upper_n), .B(address_lower_n), .Y(status_request));
  sky130_fd_sc_hd__mux2_1 regs_status_write (.A0(1'b0), .A1(status_request), .S(core_we), .X(status_write));
  sky130_fd_sc_hd__nor2_2 regs_read_free (.A(core_we), .B(\u_regs/slope_read_stage[1] ), .Y(read_free));
  sky130_fd_sc_hd__mux2_1 regs_status_read (.A0(1'b0), .A1(status_request), .S(read_free), .X(status_read));

  // sticky bits, a set in the cycle of a clear wins
  sky130_fd_sc_hd__nand2_2 regs_stalled_clear (.A(status_write), .B(core_wdata[7]), .Y(stalled_clear_n));
  sky130_fd_sc_hd__a21oi_1 regs_stalled_hold (.A1(\u_regs/status_stalled ), .A2(stalled_clear_n), .B1(stall_far_13), .Y(stalled_next_n));
  sky130_fd_sc_hd__inv_2 regs_stalled_next (.A(stalled_next_n), .Y(stalled_next));
  sky130_fd_sc_hd__sdfrtp_1 regs_stalled (.CLK(clk_core), .D(stalled_next), .RESET_B(rst_core_sync_n), .Q(\u_regs/status_stalled ));
  sky130_fd_sc_hd__nand2_2 regs_slow_clear (.A(status_write), .B(core_wdata[8]), .Y(slow_clear_n));
  sky130_fd_sc_hd__a21oi_1 regs_slow_hold (.A1(\u_regs/status_slow ), .A2(slow_clear_n), .B1(set_slow_far), .Y(status_slow_next_n));
  sky130_fd_sc_hd__inv_2 regs_slow_next (.A(status_slow_next_n), .Y(status_slow_next));
  sky130_fd_sc_hd__sdfrtp_1 regs_slow (.CLK(clk_core), .D(status_slow_next), .RESET_B(rst_core_sync_n), .Q(\u_regs/status_slow ));

  // Read data, in front of the register port's read register. Revision 1 reads 0 in bits 9:7 of
  // STATUS, so a set bit there is an exclusive or. Bit 31 reads 1 only for ID (0xDD15) and SPECTRA,
  // and bit 0 of the address tells them apart. ID reads revision 0x01 there, so bits 9 and 8 are
  // both inverted for revision 0x02. Each bit ends in an inverter, since the exclusive-or cells
  // cannot drive the wire to u_cfg.
  sky130_fd_sc_hd__nand2_2 cfg_stalled_read (.A(status_read), .B(\u_regs/status_stalled ), .Y(stalled_read_n));
  sky130_fd_sc_hd__xor2_1 cfg_read_sum_7 (.A(core_rdata[7]), .B(stalled_read_n), .X(read_sum_7_n));
  sky130_fd_sc_hd__inv_2 cfg_read_data_7 (.A(read_sum_7_n), .Y(read_data_7));
  sky130_fd_sc_hd__mux2_1 cfg_identity_read (.A0(core_rdata[31]), .A1(1'b0), .S(core_addr[0]), .X(identity_read));
  sky130_fd_sc_hd__a21oi_1 cfg_slow_read (.A1(status_read), .A2(\u_regs/status_slow ), .B1(identity_read), .Y(slow_or_identity_n));
  sky130_fd_sc_hd__xor2_1 cfg_read_sum_8 (.A(core_rdata[8]), .B(slow_or_identity_n), .X(read_sum_8_n));
  sky130_fd_sc_hd__inv_2 cfg_read_data_8 (.A(read_sum_8_n), .Y(read_data_8));
  sky130_fd_sc_hd__xnor2_1 cfg_read_sum_9 (.A(core_rdata[9]), .B(identity_read), .Y(read_sum_9_n));
  sky130_fd_sc_hd__inv_2 cfg_read_data_9 (.A(read_sum_9_n), .Y(read_data_9));

endmodule
