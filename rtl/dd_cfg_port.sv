module dd_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD,
    PORT_OWED
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_GUARD,
    CORE_BUSY
  } core_state_t;

  port_state_t port_state;
  logic        request_pin;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        request_toggle;
  logic        core_released;
  logic        core_in_reset;
  logic        acknowledge_synced;
  logic        acknowledge_arrived;
  logic        start_request;
  logic        acknowledged;
  logic        owed_acknowledged;

  core_state_t core_state;
  logic        cfg_released;
  logic        cfg_in_reset;
  logic        request_synced;
  logic        request_arrived;
  logic        request_pending;
  logic [1:0]  guard_count;
  logic        access_done;
  logic        acknowledge_toggle;
  logic [31:0] read_data_hold;

  // peer-in-reset levels
  dd_sync u_core_level_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (rst_core_n),
    .q     (core_released)
  );

  dd_sync u_cfg_level_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_cfg_n),
    .q     (cfg_released)
  );

  assign core_in_reset = !core_released;
  assign cfg_in_reset = !cfg_released;

  // pin registers
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
  end

  // the held fields cross to clk_core, which may sample them at any clk_core edge, so no reset
  // clears them; they are loaded in the cycle that starts a request, before its toggle
  always_ff @(posedge clk_cfg) begin
    if (port_state == PORT_IDLE) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // request side
  assign start_request = (port_state == PORT_IDLE) && request_pin && core_released;
  assign acknowledged = (port_state == PORT_WAIT) && (acknowledge_arrived == request_toggle) && core_released;
  assign owed_acknowledged = (port_state == PORT_OWED) && core_released;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_toggle <= 1'b0;
    end else if (core_in_reset) begin
      request_toggle <= 1'b0;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // a request cut off by a core reset may already have been performed, so it
  // is not issued again and is acknowledged with read data 0 once the core is
  // out of reset
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start_request) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (core_in_reset) begin
            port_state <= PORT_OWED;
          end else if (acknowledged) begin
            port_state <= PORT_HOLD;
          end
        end
        PORT_OWED: begin
          if (owed_acknowledged) begin
            port_state <= PORT_HOLD;
          end
        end
        default: begin
          if (!request_pin) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  dd_sync u_acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  // the toggles take one flop more than the peer-in-reset level, so a toggle
  // cleared by a reset never arrives before that reset is seen
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      acknowledge_arrived <= 1'b0;
    end else begin
      acknowledge_arrived <= acknowledge_synced;
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (acknowledged) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= held_we ? 32'd0 : read_data_hold;
    end else if (owed_acknowledged) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= 32'd0;
    end else if (core_in_reset || !request_pin) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // core side
  dd_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_arrived <= 1'b0;
    end else begin
      request_arrived <= request_synced;
    end
  end

  assign request_pending = (core_state == CORE_IDLE) && (request_arrived != acknowledge_toggle) && cfg_released;

  // held fields into the core
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_we <= 1'b0;
      core_addr <= 8'd0;
      core_wdata <= 32'd0;
    end else if (request_pending) begin
      core_we <= held_we;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // a clk_cfg reset abandons the request in progress and clears its toggle,
  // which the core could take for a new request, so the access is performed
  // only in the third cycle after the sample, once the peer-in-reset level
  // shows any such reset, and is dropped if it does
  assign core_req = (core_state == CORE_GUARD) && (guard_count == 2'd0) && cfg_released;
  assign access_done = ((core_state == CORE_BUSY) || core_req) && core_done;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      guard_count <= 2'd0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_pending) begin
            core_state <= CORE_GUARD;
            guard_count <= 2'd2;
          end
        end
        CORE_GUARD: begin
          if (cfg_in_reset) begin
            core_state <= CORE_IDLE;
          end else if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else if (core_done) begin
            core_state <= CORE_IDLE;
          end else begin
            core_state <= CORE_BUSY;
          end
        end
        default: begin
          if (core_done) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (cfg_in_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // the read data crosses to clk_cfg, which may sample it at any clk_cfg edge at which the
  // acknowledge holds, so no reset clears it; it is loaded with the access, before its toggle
  always_ff @(posedge clk_core) begin
    if (access_done) begin
      read_data_hold <= core_we ? 32'd0 : core_rdata;
    end
  end

endmodule
