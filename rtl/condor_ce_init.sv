// Store initializer
module condor_ce_init
  import condor_ce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic busy,
  output logic [INDEX_BITS-1:0] address
);

  // Sweep every address once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      address <= '0;
    end else if (busy) begin
      busy <= ~&address;
      address <= address + 1'b1;
    end
  end

endmodule
