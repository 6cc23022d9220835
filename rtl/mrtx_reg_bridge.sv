// Four-phase register port on clk_reg and its single-cycle access strobe in clk_core.
module mrtx_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_strobe,
  output logic        access_write,
  output logic [13:0] access_address,  // word address
  output logic [7:0]  access_wdata,
  input  logic [31:0] access_rdata
);

  // REGISTER PORT FLOPS

  logic        req_port;
  logic        we_port;
  logic [13:0] address_port;
  logic [7:0]  wdata_port;
  logic [1:0]  unused_byte_offset;
  logic [23:0] unused_wdata;

  // No register is wider than 8 bits, so only the low write byte is carried
  assign unused_byte_offset = reg_addr[1:0];
  assign unused_wdata = reg_wdata[31:8];

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_port <= 1'b0;
    end else begin
      req_port <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    we_port <= reg_we;
    address_port <= reg_addr[15:2];
    wdata_port <= reg_wdata[7:0];
  end

  // HANDSHAKE ON CLK_REG

  // The state is the pair (request_flag, reg_ack): idle 00, request 10,
  // acknowledge 01. Both are flops, so the flag enters the core
  // synchronizer and reg_ack leaves the block without logic.
  logic        request_flag;
  logic        done_sync;
  logic        take;
  logic        held_write;
  logic [13:0] held_address;
  logic [7:0]  held_wdata;
  logic        done_flag;       // clk_core
  logic [31:0] read_hold;       // clk_core

  mrtx_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done_flag),
    .q     (done_sync)
  );

  // A new request waits for the core to drop done from the last one
  assign take = req_port && !request_flag && !reg_ack && !done_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (take) begin
      request_flag <= 1'b1;
    end else if (request_flag && done_sync) begin
      request_flag <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end else if (reg_ack && !done_sync && !req_port) begin
      reg_ack <= 1'b0;
    end
  end

  // The payload has no reset, so a reset on either side never changes an
  // access that the other side may still be performing.
  always_ff @(posedge clk_reg) begin
    if (take) begin
      held_write <= we_port;
      held_address <= address_port;
      held_wdata <= wdata_port;
    end
  end

  // ACCESS ON CLK_CORE

  logic request_sync;
  logic start;

  mrtx_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_flag),
    .q     (request_sync)
  );

  assign start = request_sync && !done_flag && !access_strobe;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_strobe <= 1'b0;
      done_flag <= 1'b0;
    end else begin
      access_strobe <= start;
      done_flag <= access_strobe || (done_flag && request_sync);
    end
  end

  // The held payload is stable from before request_flag rises until done
  // returns, so it is sampled here only under the synchronized flag.
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_strobe) begin
      read_hold <= access_rdata;
    end
  end

endmodule
