// Saturating event counter

module ssc_regfile_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (increment && (count != '1)) begin
      count <= count + 1'b1;
    end
  end

endmodule
