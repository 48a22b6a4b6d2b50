module mud_metric_max #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] larger
);

  logic [WIDTH-1:0] difference;

  // modular compare: the sign of the difference decides
  assign difference = first - second;
  assign larger = difference[WIDTH-1] ? second : first;

endmodule
