// Descriptor queue of one stream: an SRAM of DESCRIPTORS words behind
// HEAD_DEPTH flop entries, which are the front register, the next register
// and a small ring.
// A refill read is issued in every cycle in which the entries plus the reads
// in flight leave room, so the merger can pop one descriptor a cycle for as
// long as the SRAM holds more. A completed E-band descriptor goes straight
// into the entries (bypass) only when none of the stream's descriptors is in
// the SRAM or in flight, which keeps the stream in order.
//
// A refill takes three cycles from issue to entry, and the slot freed by a pop
// is seen by the issue logic one cycle later, so a slot turns over in four
// cycles. HEAD_DEPTH must therefore be at least 4 for one descriptor a cycle.
module acm_stream_head #(
  parameter int HEAD_DEPTH = 8,
  parameter int BUFFER_PAIRS = 512,
  parameter int DESCRIPTORS = 256,
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS),
  localparam int SLOT_WIDTH = $clog2(DESCRIPTORS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Queue write port, on the ingress clock
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [SLOT_WIDTH-1:0] write_address,
  input  logic [31:0] write_data,
  input  logic [SLOT_WIDTH:0] write_count,

  // Bypass from the E-band ingress
  input  logic        bypass_valid,
  input  logic [31:0] bypass_descriptor,
  input  logic [15:0] bypass_seq_next,
  output logic        bypass_ready,

  // Front to the merger
  input  logic        pop,
  output logic        front_valid,
  output logic [15:0] front_seq,
  output logic [15:0] front_seq_next,
  output logic [1:0]  front_len,
  output logic [2:0]  front_epoch,
  output logic [PAIR_WIDTH-1:0] front_address,
  output logic [SLOT_WIDTH:0] pop_count,

  // Candidates for the next front
  output logic [15:0] keep_seq,
  output logic [15:0] successor_seq
);

  function automatic int width_of(input int largest);
    int width;
    width = 1;
    while ((1 << width) <= largest) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int RING_DEPTH = HEAD_DEPTH - 2;
  localparam int RING_INDEX_WIDTH = width_of(RING_DEPTH - 1);
  localparam int RING_COUNT_WIDTH = width_of(RING_DEPTH);
  localparam int RESERVED_WIDTH = width_of(HEAD_DEPTH);

  // Descriptor bits above the first pair's address are zero and are not kept
  localparam int ENTRY_WIDTH = 21 + PAIR_WIDTH;

  // Refill
  // reserved counts the entries plus the reads in flight.
  logic [SLOT_WIDTH:0]       queue_read_pointer;
  logic [RESERVED_WIDTH-1:0] reserved;
  logic                      queue_empty;
  logic                      refill_issue;
  logic                      refill_sampled;
  logic                      capture_valid;
  logic [31:0]               queue_read_data;
  logic [ENTRY_WIDTH-1:0]    capture_descriptor;
  logic                      capture_clk;

  assign queue_empty = write_count == queue_read_pointer;
  assign refill_issue = !queue_empty && reserved < RESERVED_WIDTH'(HEAD_DEPTH);
  assign bypass_ready = queue_empty && !refill_sampled && !capture_valid
                        && reserved < RESERVED_WIDTH'(HEAD_DEPTH);

  // The define picks the macro, so that the instance keeps its name
`ifdef ACM_DEEP
  acm_sram_2p_512x32 u_queue (
`else
  acm_sram_2p_256x32 u_queue (
`endif
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (refill_issue),
    .read_address  (queue_read_pointer[SLOT_WIDTH-1:0]),
    .read_data     (queue_read_data)
  );

  // Same-edge check
  // The SRAM has no conflict handling, so a read at the edge that writes its
  // slot is undefined in silicon although the model returns the old word.
  // Clocked on the write clock, so on clk_mw it checks the core read pending
  // at each write edge.
  assert property (@(posedge write_clk)
                   !(write_enable && refill_issue
                     && write_address == queue_read_pointer[SLOT_WIDTH-1:0]))
    else $error("descriptor slot %0d written at the edge that reads it", write_address);

  // The merger's pop arrives late in the cycle, so it only selects between
  // sums formed without it.
  logic [RESERVED_WIDTH-1:0] reserved_kept;

  assign reserved_kept = reserved + RESERVED_WIDTH'(refill_issue) + RESERVED_WIDTH'(bypass_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer <= '0;
      reserved <= '0;
      refill_sampled <= 1'b0;
      capture_valid <= 1'b0;
      pop_count <= '0;
    end else begin
      queue_read_pointer <= queue_read_pointer + (SLOT_WIDTH + 1)'(refill_issue);
      reserved <= pop ? reserved_kept - 1'b1 : reserved_kept;
      refill_sampled <= refill_issue;
      capture_valid <= refill_sampled;
      if (pop) begin
        pop_count <= pop_count + 1'b1;
      end
    end
  end

  // Capture at the SRAM pins
  logic [31-ENTRY_WIDTH:0] unused_queue_bits;

  assign unused_queue_bits = queue_read_data[31:ENTRY_WIDTH];

  acm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (refill_sampled),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_descriptor <= queue_read_data[ENTRY_WIDTH-1:0];
  end

  // Incoming descriptor
  // A capture and a bypass never meet, because the bypass waits for an empty pipe.
  logic                    incoming_valid;
  logic [ENTRY_WIDTH-1:0]  incoming_descriptor;
  logic [15:0]             capture_seq_next;
  logic [15:0]             incoming_seq_next;
  logic [31-ENTRY_WIDTH:0] unused_bypass_bits;

  assign unused_bypass_bits = bypass_descriptor[31:ENTRY_WIDTH];
  assign incoming_valid = capture_valid || bypass_valid;
  assign incoming_descriptor = capture_valid ? capture_descriptor
                                             : bypass_descriptor[ENTRY_WIDTH-1:0];
  assign capture_seq_next = capture_descriptor[15:0] + 16'd1;
  assign incoming_seq_next = capture_valid ? capture_seq_next : bypass_seq_next;

  // Ring behind the next register
  logic [ENTRY_WIDTH-1:0]      ring [RING_DEPTH];
  logic [RING_INDEX_WIDTH-1:0] ring_read;
  logic [RING_INDEX_WIDTH-1:0] ring_write;
  logic [RING_COUNT_WIDTH-1:0] ring_count;
  logic                        ring_filled;
  logic [ENTRY_WIDTH-1:0]      ring_head;
  logic [15:0]                 ring_head_seq_next;
  logic                        ring_push;
  logic                        ring_pop;

  logic                   next_valid;
  logic [ENTRY_WIDTH-1:0] next_descriptor;
  logic [15:0]            next_seq_next;
  logic [ENTRY_WIDTH-1:0] front_descriptor;

  assign ring_filled = ring_count != '0;
  assign ring_head = ring[ring_read];
  assign ring_head_seq_next = ring_head[15:0] + 16'd1;
  assign ring_pop = pop && next_valid && ring_filled;
  assign ring_push = incoming_valid && ((pop && next_valid && ring_filled)
                                        || (!pop && front_valid && next_valid));

  logic [RING_COUNT_WIDTH-1:0] ring_count_popped;
  logic [RING_COUNT_WIDTH-1:0] ring_count_kept;

  assign ring_count_popped = ring_count
                             - RING_COUNT_WIDTH'(next_valid && ring_filled && !incoming_valid);
  assign ring_count_kept = ring_count
                           + RING_COUNT_WIDTH'(incoming_valid && front_valid && next_valid);

  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_ring
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    // The entry at the write index takes every incoming descriptor, also one
    // that goes on to the next or front register, so that the gate's enable
    // does not wait for the merger's pop. That entry is free whenever a
    // descriptor comes in, because the reservation kept a place for it.
    acm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (incoming_valid && ring_write == RING_INDEX_WIDTH'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming_descriptor;
    end

    assign ring[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (ring_pop) begin
        ring_read <= ring_read == RING_INDEX_WIDTH'(RING_DEPTH - 1) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= ring_write == RING_INDEX_WIDTH'(RING_DEPTH - 1) ? '0 : ring_write + 1'b1;
      end
      ring_count <= pop ? ring_count_popped : ring_count_kept;
    end
  end

  // Front and next registers
  // The pop only enables these banks, and every data source is a register or
  // the capture, which keeps the merger's pop cheap. seq + 1 is computed ahead
  // of the front register for the merger's expected number.
  logic front_load;
  logic next_load;

  assign front_load = (pop || !front_valid) && (next_valid || incoming_valid);
  assign next_load = (pop && next_valid && (ring_filled || incoming_valid))
                     || (!pop && !next_valid && front_valid && incoming_valid);

  // Front and next stay on the free clock with a plain enable, because their
  // load follows the merger's pop, which settles last in the cycle. A clock
  // gate would need it a tree branch earlier.
  always_ff @(posedge clk) begin
    if (front_load) begin
      if (next_valid) begin
        front_descriptor <= next_descriptor;
        front_seq_next <= next_seq_next;
      end else begin
        front_descriptor <= incoming_descriptor;
        front_seq_next <= incoming_seq_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      if (ring_filled) begin
        next_descriptor <= ring_head;
        next_seq_next <= ring_head_seq_next;
      end else begin
        next_descriptor <= incoming_descriptor;
        next_seq_next <= incoming_seq_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (pop) begin
        front_valid <= next_valid || incoming_valid;
        next_valid <= next_valid && (ring_filled || incoming_valid);
      end else begin
        front_valid <= front_valid || incoming_valid;
        next_valid <= next_valid || (front_valid && incoming_valid);
      end
    end
  end

  assign front_seq = front_descriptor[15:0];
  assign front_len = front_descriptor[17:16];
  assign front_epoch = front_descriptor[20:18];
  assign front_address = front_descriptor[ENTRY_WIDTH-1:21];

  // Candidates for the next front
  // Formed without the pop, so the merger can compare them while it decides.
  // An empty front has an empty next register behind it, and loads whatever
  // arrives.
  assign keep_seq = front_valid ? front_descriptor[15:0] : incoming_descriptor[15:0];
  assign successor_seq = next_valid ? next_descriptor[15:0] : incoming_descriptor[15:0];

endmodule
