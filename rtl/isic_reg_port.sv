// Register port: a four-phase handshake on reg_clk carried into the core clock.
// The reg_clk side holds address, write data and we while its request to the core is high, and
// drops that request as soon as the core's acknowledge arrives, so that a core reset after the
// host has been answered never repeats the access. The core side performs one access per rising
// request and holds its read data until the request falls.
module isic_reg_port (
  // reg_clk domain
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_ifc_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,
  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_ANSWERED
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;

  logic        req_in;
  logic        we_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        req_to_core;
  logic        ack_flop;
  logic        ack_synced;
  logic        req_synced;
  logic        ack_to_host;
  logic [31:0] rdata_held;

  // The input registers also hold the access, because they load only while the port is idle.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      we_held <= 1'b0;
      addr_held <= 8'h00;
      wdata_held <= 32'h0;
    end else if (host_state == HOST_IDLE) begin
      we_held <= reg_we;
      addr_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  isic_sync #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .d(ack_to_host),
    .q(ack_synced)
  );

  // host side
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      host_state <= HOST_IDLE;
      req_to_core <= 1'b0;
      ack_flop <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (req_in & reg_ifc_enable & ~ack_synced) begin
            host_state <= HOST_WAIT_ACK;
            req_to_core <= 1'b1;
          end
        end
        HOST_WAIT_ACK: begin
          if (ack_synced) begin
            host_state <= HOST_ANSWERED;
            req_to_core <= 1'b0;
            ack_flop <= 1'b1;
          end
        end
        HOST_ANSWERED: begin
          if (~req_in) begin
            host_state <= HOST_IDLE;
            ack_flop <= 1'b0;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= 32'h0;
    end else if (host_state == HOST_WAIT_ACK && ack_synced) begin
      reg_rdata <= rdata_held;
    end
  end

  assign reg_ack = ack_flop & reg_ifc_enable;

  // core side
  isic_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req_to_core),
    .q(req_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      ack_to_host <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_synced & ifc_enable) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            core_state <= CORE_ACK;
            ack_to_host <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (~req_synced) begin
            core_state <= CORE_IDLE;
            ack_to_host <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The held data have been stable for at least one core cycle when the synchronized request rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_we <= 1'b0;
      access_addr <= 8'h00;
      access_wdata <= 32'h0;
    end else if (core_state == CORE_IDLE && req_synced && ifc_enable) begin
      access_we <= we_held;
      access_addr <= addr_held;
      access_wdata <= wdata_held;
    end
  end

  // Read data keep no reset: an acknowledge still in the host's synchronizer when the core is reset
  // must carry the value that was read, not a cleared one.
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      rdata_held <= access_rdata;
    end
  end

  assign access_valid = (core_state == CORE_ACCESS);

endmodule
