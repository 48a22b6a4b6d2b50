module mud_metric_max4 #(
  parameter int WIDTH = 12
) (
  input  logic [4*WIDTH-1:0] candidates,
  output logic [WIDTH-1:0]   larger
);

  logic [WIDTH-1:0] low_pair;
  logic [WIDTH-1:0] high_pair;

  mud_metric_max #(
    .WIDTH(WIDTH)
  ) u_low (
    .first (candidates[0*WIDTH +: WIDTH]),
    .second(candidates[1*WIDTH +: WIDTH]),
    .larger(low_pair)
  );

  mud_metric_max #(
    .WIDTH(WIDTH)
  ) u_high (
    .first (candidates[2*WIDTH +: WIDTH]),
    .second(candidates[3*WIDTH +: WIDTH]),
    .larger(high_pair)
  );

  mud_metric_max #(
    .WIDTH(WIDTH)
  ) u_final (
    .first (low_pair),
    .second(high_pair),
    .larger(larger)
  );

endmodule
