// Register bridge, core_clk half
module condor_ce_bridge_core (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_level,
  input  logic payload_we,
  input  logic [15:0] payload_addr,
  input  logic [31:0] payload_wdata,
  output logic acknowledge_level,
  output logic [31:0] core_rdata,
  output logic access_valid,
  output logic access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic read_load;
  logic read_held;
  logic start;
  logic address_clk;
  logic data_clk;
  logic read_clk;

  // synchronize the request level
  condor_ce_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // start one access per request
  assign start = request_sync && !access_valid && !read_load && !read_held && !acknowledge_level;

  // Raise the acknowledge one cycle after the read data is held, and drop it
  // once the request has gone. A request cut by a cfg_clk reset mid-access
  // gets no acknowledge at all.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_load <= 1'b0;
      read_held <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= start;
      read_load <= access_valid;
      read_held <= read_load;
      acknowledge_level <= request_sync && (read_held || acknowledge_level);
    end
  end

  // load the access from the payload
  condor_ce_clock_gate u_address_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_we <= payload_we;
    access_addr <= payload_addr;
  end

  condor_ce_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_wdata <= payload_wdata;
  end

  // hold the read data
  condor_ce_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= access_rdata;
  end

endmodule
