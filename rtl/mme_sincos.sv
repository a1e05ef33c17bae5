// Quadrant folding around the quarter-wave sine table, one value per lookup
module mme_sincos (
  input  logic [15:6] phase,
  input  logic cosine,
  output logic [14:0] magnitude,
  output logic negative
);

  logic [1:0] quadrant;
  logic [7:0] step;
  logic [8:0] index;

  // cos(phi) is read as sin(phi + quarter turn)
  assign quadrant = phase[15:14] + {1'b0, cosine};
  assign step = phase[13:6];
  assign index = quadrant[0] ? 9'd256 - {1'b0, step} : {1'b0, step};
  assign negative = quadrant[1];

  mme_sine_rom u_sine_rom (
    .index(index),
    .value(magnitude)
  );

endmodule
