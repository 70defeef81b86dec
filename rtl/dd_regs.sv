module dd_regs #(
  parameter int FINE_LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_req,
  input  logic          core_we,
  input  logic [7:0]    core_addr,
  input  logic [31:0]   core_wdata,
  output logic          core_done,
  output logic [31:0]   core_rdata,
  output logic          run,
  input  logic          running,
  input  logic          warmup,
  input  logic          set_delay,
  input  logic          set_framing,
  input  logic [31:0]   spectra,
  output logic          step_we,
  output logic [2:0]    step_sel,
  output logic [15:0]   step_wdata,
  input  logic [8*16-1:0] steps,
  output logic          slope_we,
  output logic          slope_re,
  output logic [7:0]    slope_addr,
  output logic [15:0]   slope_wdata,
  input  logic [15:0]   slope_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SPECTRA = 8'h03;
  localparam logic [7:0] ADDR_SLOPE_INDEX = 8'h10;
  localparam logic [7:0] ADDR_SLOPE_DATA = 8'h11;

  localparam logic [15:0] ID_CODE = 16'hDD15;
  localparam logic [7:0] ID_REVISION = 8'h01;
  localparam logic [7:0] ID_LANES = 8'(FINE_LANES);

  logic        write;
  logic        read;
  logic        select_step;
  logic        select_slope_data;
  logic        refused;
  logic        status_write;
  logic        slope_advance;
  logic [7:0]  slope_index;
  logic        status_delay;
  logic        status_refused;
  logic        status_framing;
  logic [1:0]  slope_read_stage;
  logic [31:0] register_data;

  // decode
  assign write = core_req && core_we;
  assign read = core_req && !core_we;
  assign select_step = core_addr[7:3] == 5'b00001;
  assign select_slope_data = core_addr == ADDR_SLOPE_DATA;
  assign status_write = write && (core_addr == ADDR_STATUS);

  // refusal while running
  assign refused = write && running && (select_step || select_slope_data);

  // delay generator ports
  assign step_we = write && select_step && !running;
  assign step_sel = core_addr[2:0];
  assign step_wdata = core_wdata[15:0];
  assign slope_we = write && select_slope_data && !running;
  assign slope_re = read && select_slope_data;
  assign slope_addr = slope_index;
  assign slope_wdata = core_wdata[15:0];
  assign slope_advance = slope_we || slope_re;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write && (core_addr == ADDR_CONTROL)) begin
      run <= core_wdata[0];
    end
  end

  // slope index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_index <= 8'd0;
    end else if (write && (core_addr == ADDR_SLOPE_INDEX)) begin
      slope_index <= core_wdata[7:0];
    end else if (slope_advance) begin
      slope_index <= slope_index + 8'd1;
    end
  end

  // sticky status, a set in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_delay <= 1'b0;
      status_refused <= 1'b0;
      status_framing <= 1'b0;
    end else begin
      status_delay <= set_delay || (status_delay && !(status_write && core_wdata[4]));
      status_refused <= refused || (status_refused && !(status_write && core_wdata[5]));
      status_framing <= set_framing || (status_framing && !(status_write && core_wdata[6]));
    end
  end

  // slope read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_read_stage <= 2'b00;
    end else begin
      slope_read_stage <= {slope_read_stage[0], slope_re};
    end
  end

  single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(core_req && (slope_read_stage != 2'b00)));

  // read data
  always_comb begin
    register_data = 32'd0;
    casez (core_addr)
      ADDR_ID: begin
        register_data = {ID_CODE, ID_REVISION, ID_LANES};
      end
      ADDR_CONTROL: begin
        register_data = {31'd0, run};
      end
      ADDR_STATUS: begin
        register_data = {25'd0, status_framing, status_refused, status_delay, 2'b00, warmup, running};
      end
      ADDR_SPECTRA: begin
        register_data = spectra;
      end
      8'b0000_1???: begin
        register_data = {16'd0, steps[16*core_addr[2:0] +: 16]};
      end
      ADDR_SLOPE_INDEX: begin
        register_data = {24'd0, slope_index};
      end
      default: begin
        register_data = 32'd0;
      end
    endcase
  end

  assign core_done = (core_req && !slope_re) || slope_read_stage[1];

  always_comb begin
    if (slope_read_stage[1]) begin
      core_rdata = {16'd0, slope_rdata};
    end else if (read) begin
      core_rdata = register_data;
    end else begin
      core_rdata = 32'd0;
    end
  end

endmodule
