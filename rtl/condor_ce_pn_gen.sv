// Pilot PN generator
module condor_ce_pn_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic restart,
  input  logic pilot,
  output logic negative
);

  localparam logic [8:0] SEED = 9'h1FF;

  logic [8:0] state;
  logic [8:0] current;

  // Restart from the seed on beat 0
  assign current = restart ? SEED : state;
  assign negative = current[8];

  // Step once per pilot beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (advance) begin
      state <= pilot ? {current[7:0], current[8] ^ current[4]} : current;
    end
  end

endmodule
