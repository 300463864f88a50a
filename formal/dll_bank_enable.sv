// Proof model of dll_bank: the bank's clock gate passes an edge only when
// enable is high, so the bank acts as an enable register
module dll_bank #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else if (enable || scan_en) begin
      q <= d;
    end
  end

endmodule
