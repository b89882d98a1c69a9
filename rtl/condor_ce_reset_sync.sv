// Reset synchronizer
module condor_ce_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_ASSERT) begin : g_own_domain

    // assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end else begin : g_other_domain

    // Sample both edges of a reset from another domain, so that the logic
    // behind this output only sees it change at an edge of its own clock.
    always_ff @(posedge clk) begin
      first_stage <= rst_n;
      second_stage <= first_stage;
    end

  end

  // bypass the flops in test mode
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
