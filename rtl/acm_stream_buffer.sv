// Deskew buffer of one stream: even and odd words of a pair in two SRAMs
module acm_stream_buffer #(
  parameter int BUFFER_PAIRS = 512,
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS)
) (
  // Write port, on the ingress clock
  input  logic        write_clk,
  input  logic        write_enable_even,
  input  logic        write_enable_odd,
  input  logic [PAIR_WIDTH-1:0] write_address,
  input  logic [31:0] write_data,

  // Read port
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [PAIR_WIDTH-1:0] read_address,
  input  logic [2:0]  skip_pairs,
  output logic [63:0] read_data,
  output logic [PAIR_WIDTH:0] freed_count
);

  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic        read_sampled;
  logic        capture_clk;

  // The define picks the macro, so that the instance keeps its name
`ifdef ACM_DEEP
  acm_sram_2p_1024x32 u_even (
`else
  acm_sram_2p_512x32 u_even (
`endif
    .write_clk     (write_clk),
    .write_enable  (write_enable_even),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (even_data)
  );

`ifdef ACM_DEEP
  acm_sram_2p_1024x32 u_odd (
`else
  acm_sram_2p_512x32 u_odd (
`endif
    .write_clk     (write_clk),
    .write_enable  (write_enable_odd),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (odd_data)
  );

  // Same-edge check
  // The SRAMs have no conflict handling, so a read at the edge that writes its
  // pair is undefined in silicon although the model returns the old word.
  // Clocked on the write clock, so on clk_mw it checks the core read pending
  // at each write edge.
  assert property (@(posedge write_clk)
                   !((write_enable_even || write_enable_odd) && read_enable && write_address == read_address))
    else $error("buffer pair %0d written at the edge that reads it", write_address);

  // Freed pairs
  // A pair counts as free from the edge at which port B samples its read,
  // so the write side can never reach it at that same edge. Pairs of a late
  // segment are freed without a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      freed_count <= '0;
    end else begin
      read_sampled <= read_enable;
      freed_count <= freed_count + (read_enable ? (PAIR_WIDTH + 1)'(1)
                                                : (PAIR_WIDTH + 1)'(skip_pairs));
    end
  end

  // Capture at the SRAM pins
  acm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= {odd_data, even_data};
  end

endmodule
