module smc_prefix_or #(
  parameter int WIDTH = 56
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] prefix
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // bit i of the last stage is the OR of value[i:0], built in log2(WIDTH) levels
  logic [WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign stage[level+1] = stage[level] | (stage[level] << (1 << level));
  end

  assign prefix = stage[LEVELS];

endmodule
