module dd_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        csb0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_reg <= 1'b1;
      csb1_reg <= 1'b1;
    end else begin
      csb0_reg <= !write_enable;
      csb1_reg <= !read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      addr0_reg <= write_address;
      din0_reg <= write_data;
    end
    if (read_enable) begin
      addr1_reg <= read_address;
    end
  end

  // port 0 writes whole words, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_reg),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (addr0_reg),
    .din0   (din0_reg),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_reg),
    .addr1  (addr1_reg),
    .dout1  (dout1)
  );

  // read data lands after the falling edge, so nothing sits before this register
  always_ff @(posedge clk) begin
    read_data <= dout1;
  end

  no_write_read_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(!csb0_reg && !csb1_reg && (addr0_reg == addr1_reg)));

endmodule
