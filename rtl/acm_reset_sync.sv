// Reset synchronizer: asserts at once, releases on the second edge
module acm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the internal reset follows its pin, so scan capture sees it directly
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule

// Reset synchronizer that also asserts on the second edge. A domain whose
// flops take this reset as a synchronous clear never sees it change between
// clock edges, so logic that it does not reset sees no change either.
module acm_reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    released <= meta;
  end

  // In test mode the internal reset follows its pin, so scan capture sees it directly
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
