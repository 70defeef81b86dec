module dd_channel_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [1:0]  write_group,
  input  logic [1:0]  write_byte,
  input  logic [5:0]  write_quad,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_channel,
  input  logic [1:0]  read_pass,
  output logic [95:0] history_bytes
);

  localparam int BANKS = 4;

  logic [1:0]  write_lane [BANKS];
  logic [7:0]  write_address [BANKS];
  logic [31:0] write_word [BANKS];
  logic [3:0]  write_mask;
  logic [1:0]  newest_bank;
  logic [1:0]  idle_bank;
  logic [BANKS-1:0] bank_read;
  logic [1:0]  rotate_stage [3];
  logic [31:0] bank_data [BANKS];

  // channel ch of group g sits in bank (g + ch) mod 4 at address ch, byte lane t mod 4
  assign write_mask = 4'b0001 << write_byte;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_lane[b] = 2'(b) - write_group;
      write_address[b] = {write_quad, write_lane[b]};
      write_word[b] = {4{write_data[8*write_lane[b] +: 8]}};
    end
  end

  // pass q reads groups q-2, q-1 and q, the fourth bank belongs to the writer
  assign newest_bank = read_pass + read_channel[1:0];
  assign idle_bank = newest_bank + 2'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_enable && (2'(b) != idle_bank);
    end
  end

  always_ff @(posedge clk) begin
    rotate_stage[0] <= newest_bank;
    rotate_stage[1] <= rotate_stage[0];
    rotate_stage[2] <= rotate_stage[1];
  end

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [31:0] unused_rdata;

      dd_sram_256x32 u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .port0_enable  (write_enable),
        .port0_write   (1'b1),
        .port0_address (write_address[b]),
        .port0_mask    (write_mask),
        .port0_wdata   (write_word[b]),
        .port0_rdata   (unused_rdata),
        .port1_enable  (bank_read[b]),
        .port1_address (read_channel),
        .port1_rdata   (bank_data[b])
      );
    end
  endgenerate

  // spectra 4q-8 to 4q+3 in time order
  assign history_bytes = {bank_data[rotate_stage[2]],
                          bank_data[rotate_stage[2] - 2'd1],
                          bank_data[rotate_stage[2] - 2'd2]};

endmodule
