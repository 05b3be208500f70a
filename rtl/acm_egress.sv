// Egress of released beats. Beat tags from the merger follow the buffer reads
// for two cycles, so that each meets its data in the capture registers. The
// selected pair goes into a ring whose head is the AXI4-Stream output register,
// or straight into that register when the ring is empty. The merger holds one
// credit for every place in ring and register, so a stall of any length loses
// nothing. m_axis_tready drives only the output stage.
module acm_egress #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Beats from the merger, in the cycle of their read enable
  input  logic             beat_valid,
  input  logic [1:0]       beat_stream,
  input  logic             beat_last,

  // Capture registers of the four buffers
  input  logic [3:0][63:0] read_data,

  output logic             credit_return,

  // AXI4-Stream
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tuser
);

  function automatic int width_of(input int largest);
    int width;
    width = 1;
    while ((1 << width) <= largest) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int RING_DEPTH = DEPTH - 1;
  localparam int RING_INDEX_WIDTH = width_of(RING_DEPTH - 1);
  localparam int RING_COUNT_WIDTH = width_of(RING_DEPTH);

  // Beat tags
  logic       sampled_valid;
  logic [1:0] sampled_stream;
  logic       sampled_last;
  logic       captured_valid;
  logic [1:0] captured_stream;
  logic       captured_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_stream <= 2'd0;
      sampled_last <= 1'b0;
      captured_valid <= 1'b0;
      captured_stream <= 2'd0;
      captured_last <= 1'b0;
    end else begin
      sampled_valid <= beat_valid;
      sampled_stream <= beat_stream;
      sampled_last <= beat_last;
      captured_valid <= sampled_valid;
      captured_stream <= sampled_stream;
      captured_last <= sampled_last;
    end
  end

  // Stream multiplexer
  logic [66:0] incoming;

  assign incoming = {captured_stream, captured_last, read_data[captured_stream]};

  // Ring
  // Every captured beat is written at the ring's tail, also when it goes
  // straight to the output register, and the read index then moves past it in
  // the same cycle. This keeps m_axis_tready out of the ring's write enables.
  logic [66:0]                 ring [RING_DEPTH];
  logic [RING_INDEX_WIDTH-1:0] ring_read;
  logic [RING_INDEX_WIDTH-1:0] ring_write;
  logic [RING_COUNT_WIDTH-1:0] ring_count;
  logic [RING_COUNT_WIDTH-1:0] count_if_taken;
  logic [RING_COUNT_WIDTH-1:0] count_if_held;
  logic                        ring_filled;
  logic                        beat_ready;
  logic                        ready_if_taken;
  logic                        ready_if_held;
  logic                        idle_take;
  logic                        take;
  logic                        valid_if_held;

  // m_axis_tready passes one AND-OR gate into take, whose other terms come
  // from registers, and take only selects between values formed without it.
  // beat_ready is a registered copy of ring_filled || captured_valid for
  // that reason.
  assign ring_filled = ring_count != '0;
  assign idle_take = !m_axis_tvalid && beat_ready;
  assign take = (m_axis_tready && beat_ready) || idle_take;
  assign valid_if_held = m_axis_tvalid || beat_ready;

  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_ring
    logic        entry_clk;
    logic [66:0] entry;

    acm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (captured_valid && ring_write == RING_INDEX_WIDTH'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign ring[k] = entry;
  end

  // Next count and availability, for a beat taken and for one held
  assign count_if_taken = captured_valid ? ring_count : ring_count - 1'b1;
  assign count_if_held = captured_valid ? ring_count + 1'b1 : ring_count;
  assign ready_if_taken = (count_if_taken != '0) || sampled_valid;
  assign ready_if_held = beat_ready || sampled_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
      beat_ready <= 1'b0;
    end else begin
      if (take) begin
        ring_read <= ring_read == RING_INDEX_WIDTH'(RING_DEPTH - 1) ? '0 : ring_read + 1'b1;
      end
      if (captured_valid) begin
        ring_write <= ring_write == RING_INDEX_WIDTH'(RING_DEPTH - 1) ? '0 : ring_write + 1'b1;
      end
      ring_count <= take ? count_if_taken : count_if_held;
      beat_ready <= take ? ready_if_taken : ready_if_held;
    end
  end

  // Output register
  logic        output_clk;
  logic [66:0] output_next;

  assign output_next = ring_filled ? ring[ring_read] : incoming;

  acm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= output_next[63:0];
  end

  // tlast and tuser are reset so that no control output is unknown before
  // the first beat. They stay off the gated clock because a gated register
  // only sees its reset where the reset input falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tready ? beat_ready : valid_if_held;
      if (take) begin
        m_axis_tlast <= output_next[64];
        m_axis_tuser <= output_next[66:65];
      end
      credit_return <= m_axis_tvalid && m_axis_tready;
    end
  end

endmodule
