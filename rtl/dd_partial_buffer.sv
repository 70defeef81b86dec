module dd_partial_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_start,
  input  logic [2:0]   write_subband,
  input  logic [3:0]   write_pass,
  input  logic [415:0] partials,
  output logic         write_pass_done,
  input  logic         read_start,
  input  logic [3:0]   read_pass,
  input  logic [2:0]   read_coarse,
  input  logic [2:0]   read_subband,
  input  logic [5:0]   read_base,
  output logic [255:0] window
);

  localparam int BANKS = 4;
  localparam int PARTIAL_BITS = 13;

  logic         write_active;
  logic [2:0]   write_lane;
  logic [2:0]   write_band;
  logic [3:0]   write_series_pass;
  logic [51:0]  lane_partials;
  logic [31:0]  write_word [2];
  logic [8:0]   write_address;

  logic [4:0]   first_pair;
  logic [2:0]   read_row;
  logic [1:0]   read_rotate;
  logic [2:0]   read_row_reg;
  logic [2:0]   read_coarse_reg;
  logic [2:0]   read_subband_reg;
  logic [3:0]   read_stage;
  logic         read_open;
  logic [3:0]   read_open_pass;
  logic         read_closing;

  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [8:0]   bank_read_address [BANKS];
  logic [31:0]  bank_data [BANKS];
  logic [127:0] rotated;
  logic [127:0] window_low;

  // stage-1 writes, one lane a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_lane <= 3'd0;
      write_band <= 3'd0;
      write_series_pass <= 4'd0;
      write_pass_done <= 1'b0;
    end else begin
      write_pass_done <= write_active && (write_lane == 3'd7) && (write_band == 3'd7);
      if (write_start) begin
        write_active <= 1'b1;
        write_lane <= 3'd0;
        write_band <= write_subband;
        write_series_pass <= write_pass;
      end else if (write_active) begin
        write_lane <= write_lane + 3'd1;
        if (write_lane == 3'd7) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  // samples 4p and 4p+1 share a word, as do 4p+2 and 4p+3
  assign lane_partials = partials[52*write_lane +: 52];
  assign write_word[0] = {3'd0, lane_partials[13 +: PARTIAL_BITS], 3'd0, lane_partials[0 +: PARTIAL_BITS]};
  assign write_word[1] = {3'd0, lane_partials[39 +: PARTIAL_BITS], 3'd0, lane_partials[26 +: PARTIAL_BITS]};
  assign write_address = {write_lane, write_band, write_series_pass[3:1]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_active && (b[1] == write_series_pass[0]);
    end
  end

  // window position
  assign first_pair = {read_pass, 1'b0} - read_base[5:1];
  assign read_row = first_pair[4:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 4'd0;
    end else begin
      read_stage <= {read_stage[2:0], read_start};
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_row_reg <= read_row;
      read_rotate <= first_pair[1:0];
      read_coarse_reg <= read_coarse;
      read_subband_reg <= read_subband;
    end
  end

  // bank b holds pair m+i when (m+i) mod 4 = b, the first read takes pairs m to m+3
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_start || read_stage[0];
      if (read_stage[0]) begin
        bank_read_address[b] = {read_coarse_reg, read_subband_reg, read_row_reg + 3'(b < int'(read_rotate)) + 3'd1};
      end else begin
        bank_read_address[b] = {read_coarse, read_subband, read_row + 3'(b < int'(first_pair[1:0]))};
      end
    end
  end

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      dd_sram_512x32 u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (bank_write[b]),
        .write_address (write_address),
        .write_data    (write_word[b % 2]),
        .read_enable   (bank_read[b]),
        .read_address  (bank_read_address[b]),
        .read_data     (bank_data[b])
      );
    end
  endgenerate

  // rotation into time order
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated[32*i +: 32] = bank_data[2'(i + int'(read_rotate))];
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      window_low <= rotated;
    end
    if (read_stage[3]) begin
      window <= {rotated, window_low};
    end
  end

  // passes whose slots a running stage-2 pass may still read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b0;
      read_open_pass <= 4'd0;
      read_closing <= 1'b0;
    end else begin
      read_closing <= read_start && (read_coarse == 3'd7) && (read_subband == 3'd7);
      if (read_start && (read_coarse == 3'd0) && (read_subband == 3'd0)) begin
        read_open <= 1'b1;
        read_open_pass <= read_pass;
      end else if (read_closing) begin
        read_open <= 1'b0;
      end
    end
  end

  // a running stage-2 pass q reads samples 4q-48 to 4q+3, so stage 1 may only be writing q+1 to q+3
  no_write_into_window: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_active && read_open) || (4'(read_open_pass - write_series_pass) >= 4'd13));

endmodule
