module kpc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic logic_rst_n,
  output logic port_rst_n
);

  logic s1;
  logic s2;
  logic s3;
  logic s4;

  always_ff @(posedge clk) begin
    s1 <= reset_pin_n;
    s2 <= s1;
    s3 <= s2;
    s4 <= s3;
  end

  assign logic_rst_n = s3;

  // port flops enter reset one edge before the logic (s2) and leave it one
  // edge after (s4), so no transfer completes while the logic is in reset.
  // s3 fills the gap that a pin low at a single edge would leave between them.
  assign port_rst_n = s2 & s3 & s4;

endmodule
