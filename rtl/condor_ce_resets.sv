// Reset sequencing
module condor_ce_resets (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic core_out_clear,
  output logic core_pipe_rst_n,
  output logic core_bridge_rst_n,
  output logic cfg_bridge_rst_n
);

  logic core_sync_n;
  logic cfg_in_core_n;
  logic cfg_sync_n;
  logic core_in_cfg_n;
  logic pipe_hold_n;
  logic core_bridge_hold_n;
  logic cfg_bridge_hold_n;

  // synchronize both resets to core_clk
  condor_ce_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_core (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_sync_n)
  );

  condor_ce_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_cfg_reset_core (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n),
    .sync_rst_n (cfg_in_core_n)
  );

  // synchronize both resets to cfg_clk
  condor_ce_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_cfg_reset_cfg (
    .clk        (cfg_clk),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n),
    .sync_rst_n (cfg_sync_n)
  );

  condor_ce_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_cfg (
    .clk        (cfg_clk),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_in_cfg_n)
  );

  // delay the pipeline reset, combine the core bridge reset
  always_ff @(posedge core_clk) begin
    pipe_hold_n <= core_sync_n;
    core_bridge_hold_n <= core_sync_n & cfg_in_core_n;
  end

  // Combine the cfg bridge reset in a flop rather than a gate, so that the
  // asynchronous reset pins behind it never see a glitch when the two
  // synchronizers change at one edge.
  always_ff @(posedge cfg_clk or negedge cfg_sync_n) begin
    if (!cfg_sync_n) begin
      cfg_bridge_hold_n <= 1'b0;
    end else begin
      cfg_bridge_hold_n <= core_in_cfg_n;
    end
  end

  // pass the raw resets in test mode
  assign core_pipe_rst_n = test_mode ? core_rst_n : pipe_hold_n;
  assign core_bridge_rst_n = test_mode ? core_rst_n & cfg_rst_n : core_bridge_hold_n;
  assign cfg_bridge_rst_n = test_mode ? cfg_rst_n & core_rst_n : cfg_bridge_hold_n;

  // The clear rises one cycle ahead of the pipeline reset and falls with its
  // release, so out_valid is held low for as long as the pipeline is reset.
  assign core_out_clear = !(core_sync_n && core_pipe_rst_n);

endmodule
