// Register that stays in its own lane
module pfc_lane_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk) begin
    value <= data;
  end

endmodule
