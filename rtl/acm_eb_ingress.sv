// Write side of one E-band stream. Words are taken from the pin registers
// straight into the buffer SRAMs, the first word of a pair into the even one
// and the second into the odd one at the same pair address. Room for the whole
// segment is decided at its first word, and the descriptor is written when the
// last word is in, into the head's flop entries when the bypass is open and
// into the descriptor SRAM otherwise.
module acm_eb_ingress #(
  parameter int HEAD_DEPTH = 8,
  parameter int BUFFER_PAIRS = 512,
  parameter int DESCRIPTORS = 256,
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS),
  localparam int SLOT_WIDTH = $clog2(DESCRIPTORS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stream pins
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_start,
  input  logic [15:0] stream_seq,
  input  logic [1:0]  stream_len,
  input  logic [2:0]  stream_epoch,

  // Buffer write port
  output logic        buffer_write_enable_even,
  output logic        buffer_write_enable_odd,
  output logic [PAIR_WIDTH-1:0] buffer_write_address,
  output logic [31:0] buffer_write_data,

  // Descriptor queue write port
  output logic        queue_write_enable,
  output logic [SLOT_WIDTH-1:0] queue_write_address,
  output logic [31:0] queue_write_data,
  output logic [SLOT_WIDTH:0] queue_write_count,

  // Bypass into the head
  output logic        bypass_valid,
  output logic [31:0] bypass_descriptor,
  output logic [15:0] bypass_seq_next,
  input  logic        bypass_ready,

  // Read side positions
  input  logic [PAIR_WIDTH:0] freed_count,
  input  logic [SLOT_WIDTH:0] pop_count,

  // Events
  output logic        accepted_pulse,
  output logic        dropped_pulse,
  output logic        malformed_pulse
);

  // Pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_start;
  logic [15:0] pin_seq;
  logic [1:0]  pin_len;
  logic [2:0]  pin_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= stream_data;
    pin_start <= stream_start;
    pin_seq <= stream_seq;
    pin_len <= stream_len;
    pin_epoch <= stream_epoch;
  end

  // Room check at the first word
  // allocated counts the pairs of complete segments and descriptors counts
  // their descriptors. A start ends any open segment, so the open one is not
  // counted against the new one.
  logic [PAIR_WIDTH:0] allocated;
  logic [SLOT_WIDTH:0] descriptors;
  logic [PAIR_WIDTH:0] buffer_used;
  logic [SLOT_WIDTH:0] queue_used;
  logic                buffer_room;
  logic                queue_room;
  logic                first_word;
  logic                accept;

  // Keep this check at the first word and the head's refill issue
  // unregistered. The SRAM has no conflict handling, and counting room as a
  // total is safe only because a full SRAM with room left makes the head
  // issue the read of the write slot in this cycle, before any write.
  assign buffer_used = allocated - freed_count;
  assign queue_used = descriptors - pop_count;
  assign buffer_room = buffer_used + (PAIR_WIDTH + 1)'(pin_len) < (PAIR_WIDTH + 1)'(BUFFER_PAIRS);
  assign queue_room = queue_used < (SLOT_WIDTH + 1)'(DESCRIPTORS + HEAD_DEPTH);
  assign first_word = pin_valid && pin_start;
  assign accept = first_word && buffer_room && queue_room;

  // Segment assembly
  logic       open;
  logic [2:0] word_index;
  logic [15:0] segment_seq;
  logic [15:0] segment_seq_next;
  logic [1:0]  segment_len;
  logic [2:0]  segment_epoch;
  logic        segment_word;
  logic        last_word;
  logic        header_clk;

  assign segment_word = pin_valid && !pin_start && open;
  assign last_word = segment_word && word_index == {segment_len, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      word_index <= 3'd0;
    end else if (first_word) begin
      open <= accept;
      word_index <= 3'd1;
    end else if (segment_word) begin
      open <= !last_word;
      word_index <= word_index + 3'd1;
    end
  end

  acm_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    segment_seq <= pin_seq;
    segment_seq_next <= pin_seq + 16'd1;
    segment_len <= pin_len;
    segment_epoch <= pin_epoch;
  end

  // Buffer writes
  // The pair address is the segment's first pair plus the pair index, and
  // the segment's first pair is the allocation pointer until it completes.
  assign buffer_write_enable_even = accept || (segment_word && !word_index[0]);
  assign buffer_write_enable_odd = segment_word && word_index[0];
  assign buffer_write_address = allocated[PAIR_WIDTH-1:0]
                                + (pin_start ? PAIR_WIDTH'(0) : PAIR_WIDTH'(word_index[2:1]));
  assign buffer_write_data = pin_data;

  // Descriptor write
  logic [31:0] descriptor;

  assign descriptor = 32'({allocated[PAIR_WIDTH-1:0], segment_epoch, segment_len, segment_seq});
  assign bypass_valid = last_word && bypass_ready;
  assign bypass_descriptor = descriptor;
  assign queue_write_enable = last_word && !bypass_ready;
  assign queue_write_address = queue_write_count[SLOT_WIDTH-1:0];
  assign queue_write_data = descriptor;

  // seq + 1 of the bypassed descriptor
  // Held in a register beside the segment's number, because the head's adder
  // behind its capture and bypass multiplexer missed 7.5 ns, and an adder here
  // would still sit on the wire to the head.
  assign bypass_seq_next = segment_seq_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      descriptors <= '0;
      queue_write_count <= '0;
    end else if (last_word) begin
      allocated <= allocated + (PAIR_WIDTH + 1)'(segment_len) + 1'b1;
      descriptors <= descriptors + 1'b1;
      queue_write_count <= queue_write_count + (SLOT_WIDTH + 1)'(!bypass_ready);
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      accepted_pulse <= last_word;
      dropped_pulse <= first_word && !accept;
      malformed_pulse <= first_word && open;
    end
  end

endmodule
