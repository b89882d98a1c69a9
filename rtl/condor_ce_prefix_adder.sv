// Brent-Kung prefix adder
module condor_ce_prefix_adder #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep every prefix node, so that logic optimization cannot fold the
  // tree back into a ripple chain, which misses the cycle time.
  (* keep *) logic [WIDTH-1:0] group_generate [0:2*LEVELS];
  (* keep *) logic [WIDTH-1:0] group_propagate [0:2*LEVELS];
  logic [WIDTH-1:0] half_sum;

  // form bit generate and propagate
  assign half_sum = first ^ second;
  assign group_generate[0] = (first & second) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // combine spans of 2, 4, 8 and so on
  for (genvar level = 0; level < LEVELS; level++) begin : g_up
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if ((position + 1) % (2 << level) == 0) begin : g_merge
        assign group_generate[level + 1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position - (1 << level)]);
        assign group_propagate[level + 1][position] = group_propagate[level][position] & group_propagate[level][position - (1 << level)];
      end else begin : g_pass
        assign group_generate[level + 1][position] = group_generate[level][position];
        assign group_propagate[level + 1][position] = group_propagate[level][position];
      end
    end
  end

  // fill in the positions between the spans
  for (genvar step = 0; step < LEVELS; step++) begin : g_down
    localparam int SPAN = 1 << (LEVELS - 1 - step);
    localparam int LEVEL = LEVELS + step;

    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (SPAN > 1 && (position + 1) % SPAN == SPAN / 2 && position >= SPAN) begin : g_merge
        assign group_generate[LEVEL + 1][position] = group_generate[LEVEL][position] | (group_propagate[LEVEL][position] & group_generate[LEVEL][position - SPAN / 2]);
        assign group_propagate[LEVEL + 1][position] = group_propagate[LEVEL][position] & group_propagate[LEVEL][position - SPAN / 2];
      end else begin : g_pass
        assign group_generate[LEVEL + 1][position] = group_generate[LEVEL][position];
        assign group_propagate[LEVEL + 1][position] = group_propagate[LEVEL][position];
      end
    end
  end

  // add the carries
  assign sum = half_sum ^ {group_generate[2 * LEVELS][WIDTH-2:0], carry_in};

endmodule
