// Register bridge, cfg_clk half
module condor_ce_bridge_cfg (
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic request_level,
  output logic payload_we,
  output logic [15:0] payload_addr,
  output logic [31:0] payload_wdata,
  input  logic acknowledge_level,
  input  logic [31:0] core_rdata
);

  logic acknowledge_sync;
  logic loaded;
  logic captured;
  logic take;
  logic capture;
  logic finish;
  logic address_clk;
  logic data_clk;
  logic read_clk;

  // synchronize the acknowledge level
  condor_ce_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // Take a request only when idle and once the acknowledge of the previous
  // transfer has returned to zero through the synchronizer.
  assign take = reg_req && !loaded && !request_level && !acknowledge_sync;
  assign capture = request_level && acknowledge_sync && !captured && !reg_ack;
  assign finish = reg_ack && !reg_req;

  // sequence the handshake
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      request_level <= 1'b0;
      captured <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      loaded <= take;
      captured <= capture;
      request_level <= loaded || (request_level && !finish);
      reg_ack <= captured || (reg_ack && !finish);
    end
  end

  // load the request
  condor_ce_clock_gate u_address_gate (
    .clk       (cfg_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    payload_we <= reg_we;
    payload_addr <= reg_addr;
  end

  condor_ce_clock_gate u_data_gate (
    .clk       (cfg_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    payload_wdata <= reg_wdata;
  end

  // capture the read data
  condor_ce_clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
