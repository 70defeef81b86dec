module dd_sram_256x32 #(
  parameter bit PORT0_READ = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [3:0]  port0_mask,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_reg <= 1'b1;
      csb1_reg <= 1'b1;
    end else begin
      csb0_reg <= !port0_enable;
      csb1_reg <= !port1_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (port0_enable) begin
      addr0_reg <= port0_address;
      wmask0_reg <= port0_mask;
      din0_reg <= port0_wdata;
    end
    if (port1_enable) begin
      addr1_reg <= port1_address;
    end
  end

  generate
    if (PORT0_READ) begin : g_port0_read
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          web0_reg <= 1'b1;
        end else if (port0_enable) begin
          web0_reg <= !port0_write;
        end
      end

      always_ff @(posedge clk) begin
        port0_rdata <= dout0;
      end
    end else begin : g_port0_write
      assign web0_reg = 1'b0;
      assign port0_rdata = '0;
    end
  endgenerate

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_reg),
    .web0   (web0_reg),
    .wmask0 (wmask0_reg),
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
    port1_rdata <= dout1;
  end

  no_write_read_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(!csb0_reg && !web0_reg && !csb1_reg && (addr0_reg == addr1_reg)));

endmodule
