module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg select0;
  reg write0;
  reg [NUM_WMASKS-1:0] mask0;
  reg [ADDR_WIDTH-1:0] address0;
  reg [DATA_WIDTH-1:0] data0;
  reg select1;
  reg [ADDR_WIDTH-1:0] address1;

  // sampled at the rising edge
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // array access at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (integer i = 0; i < NUM_WMASKS; i = i + 1)
        if (mask0[i])
          mem[address0][8*i +: 8] <= data0[8*i +: 8];
    end
    if (select0 && !write0)
      dout0 <= #(DELAY) mem[address0];
  end

  // a read of the word being written gives unknown data
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1)
        dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
      else
        dout1 <= #(DELAY) mem[address1];
    end
  end

endmodule
