// Configuration packet port. Request words pass the pin registers into a
// four-word queue whose head is a front register, and a parser takes them off
// one at a time. The last word of a packet decides it: a register access, or
// a malformed answer once the packet is consumed. The answer is built in the
// next cycle from reg_status and goes into a credit-counted queue whose head
// is the cfg_out register, so the parser only decides a packet while the
// queue has room for two words.
module acm_cfg_port (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status,
  output logic        cfg_error_pulse
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  // Output queue behind the cfg_out register; one credit per word of room
  localparam int OUT_DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'(OUT_DEPTH + 1);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WRITE_DATA,
    PARSE_DISCARD
  } parse_state_t;

  logic              in_reset;
  logic              pin_valid;
  logic              pin_ready;
  logic [32:0]       pin_word;
  logic              in_push;
  logic [2:0]        in_count;
  logic [2:0]        in_count_next;
  logic              back_push;
  logic [1:0]        back_write;
  logic [1:0]        back_read;
  logic [32:0]       back_entry [3];
  logic              front_refill;
  logic              front_from_pins;
  logic              front_load;
  logic [32:0]       front_next;
  logic              front_clk;

  parse_state_t      state;
  logic [32:0]       head;
  logic [7:0]        access_addr;
  logic              head_valid;
  logic [1:0]        head_op;
  logic              head_last;
  logic              decided;
  logic              decide_allowed;
  logic              pop;
  logic              decide;
  logic [1:0]        header_op;
  logic [5:0]        header_tag;
  logic [7:0]        header_addr;
  logic              header_clk;

  logic              answer_valid;
  logic              answer_malformed;
  logic              answer_read;
  logic              data_pending;
  logic [1:0]        answer_status;
  logic              answer_with_data;
  logic              enqueue;
  logic [32:0]       enqueue_word;

  logic [2:0]        credits;
  logic              out_ready_pin;
  logic              out_valid_before;
  logic              advance;
  logic              out_pop;
  logic              out_push;
  logic [1:0]        out_write;
  logic [1:0]        out_read;
  logic [2:0]        out_count;
  logic [32:0]       out_entry [OUT_DEPTH];

  // Clock gates also open while the core reset is held, so that the registers
  // behind them reset on a clock edge as well. A simulation that holds the
  // reset low from time zero shows no falling edge and needs this.
  assign in_reset = !core_rst_n;

  // Request pin registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_word <= '0;
    end else begin
      pin_valid <= cfg_in_valid;
      pin_ready <= cfg_in_ready;
      pin_word <= {cfg_in_last, cfg_in_data};
    end
  end

  // Input queue. A word taken in cycle n is pushed at the end of n + 1, so
  // cfg_in_ready leaves room for two words that are not yet counted.
  assign in_push = pin_valid && pin_ready;
  assign in_count_next = in_count + 3'(in_push) - 3'(pop);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_count <= '0;
      cfg_in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      cfg_in_ready <= (in_count_next <= 3'd2);
    end
  end

  // Front register and the three words behind it. The parser and reg_addr
  // read only registers, never a multiplexer on a queue index.
  assign front_refill = pop && (in_count >= 3'd2);
  assign front_from_pins = in_push && ((in_count == 3'd0) || (pop && (in_count == 3'd1)));
  assign front_load = front_refill || front_from_pins;
  assign front_next = front_refill ? back_entry[back_read] : pin_word;
  assign back_push = in_push && !front_from_pins;

  acm_clock_gate u_front_gate (
    .clk         (clk_core),
    .enable      (front_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else begin
      head <= front_next;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      back_write <= '0;
      back_read <= '0;
    end else begin
      if (back_push) begin
        back_write <= (back_write == 2'd2) ? 2'd0 : back_write + 2'd1;
      end
      if (front_refill) begin
        back_read <= (back_read == 2'd2) ? 2'd0 : back_read + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_back_entry
    logic        entry_clk;
    logic [32:0] word;

    acm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((back_push && (back_write == 2'(entry))) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= pin_word;
      end
    end

    assign back_entry[entry] = word;
  end

  // Parser. Every packet ends at its last word, which decides it, and one
  // cycle is left between decisions so that a read's data word and the
  // error count of one answer settle before the next access.
  assign head_valid = in_count != 3'd0;
  assign head_op = head[31:30];
  assign head_last = head[32];
  assign decide_allowed = (credits >= 3'd2) && !decided;
  assign pop = head_valid && (!head_last || decide_allowed);
  assign decide = pop && head_last;

  assign reg_valid = decide && ((state == PARSE_WRITE_DATA) || ((state == PARSE_HEADER) && (head_op == OP_READ)));
  assign reg_write = state == PARSE_WRITE_DATA;
  assign reg_addr = access_addr;
  assign reg_wdata = head[31:0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= PARSE_HEADER;
      decided <= 1'b0;
      answer_valid <= 1'b0;
      answer_malformed <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      decided <= decide;
      answer_valid <= decide;
      if (decide) begin
        answer_malformed <= (state == PARSE_DISCARD) || ((state == PARSE_HEADER) && (head_op != OP_READ));
        answer_read <= (state == PARSE_HEADER) && (head_op == OP_READ);
      end
      if (decide) begin
        state <= PARSE_HEADER;
      end else if (pop && (state == PARSE_HEADER) && (head_op == OP_WRITE)) begin
        state <= PARSE_WRITE_DATA;
      end else if (pop) begin
        state <= PARSE_DISCARD;
      end
    end
  end

  // Access address, loaded from the next front word whenever the parser
  // will be at a header. It keeps the header's address through a write's data
  // word, so reg_addr needs no select on the parser state.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_addr <= '0;
    end else if (front_load && (decide || ((state == PARSE_HEADER) && !pop))) begin
      access_addr <= front_next[7:0];
    end
  end

  acm_clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      ((pop && (state == PARSE_HEADER)) || in_reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_op <= '0;
      header_tag <= '0;
      header_addr <= '0;
    end else begin
      header_op <= head[31:30];
      header_tag <= head[29:24];
      header_addr <= head[7:0];
    end
  end

  // Answer, one cycle after the decision; a read that is done adds its data
  // word in the cycle after the header
  assign answer_status = answer_malformed ? STATUS_MALFORMED : reg_status;
  assign answer_with_data = answer_read && (answer_status == STATUS_DONE);
  assign cfg_error_pulse = answer_valid && (answer_status != STATUS_DONE);
  assign enqueue = answer_valid || data_pending;
  assign enqueue_word = data_pending ? {1'b1, reg_rdata}
                                     : {!answer_with_data, header_op, header_tag, 6'd0, answer_status, 8'd0, header_addr};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= answer_valid && answer_with_data;
    end
  end

  // Credits: a decision takes two, an answer without data gives one back at
  // once, and every word taken at the pins gives one back a cycle later
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credits <= CREDITS;
      out_ready_pin <= 1'b0;
      out_valid_before <= 1'b0;
    end else begin
      credits <= credits - (decide ? 3'd2 : 3'd0)
                         + 3'(answer_valid && !answer_with_data)
                         + 3'(out_ready_pin && out_valid_before);
      out_ready_pin <= cfg_out_ready;
      out_valid_before <= cfg_out_valid;
    end
  end

  // Output queue. cfg_out_ready reaches only the cfg_out register and the
  // queue pointers, and a word goes straight to the register when it is free.
  // The entry under the write pointer is written on every enqueue, so its
  // clock gate does not see cfg_out_ready; the credits keep that entry free.
  assign advance = !cfg_out_valid || cfg_out_ready;
  assign out_pop = advance && (out_count != 3'd0);
  assign out_push = enqueue && !(advance && (out_count == 3'd0));

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out_entry
    logic        entry_clk;
    logic [32:0] word;

    acm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((enqueue && (out_write == 2'(entry))) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= enqueue_word;
      end
    end

    assign out_entry[entry] = word;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
    end else begin
      out_write <= out_write + 2'(out_push);
      out_read <= out_read + 2'(out_pop);
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  // The cfg_out register takes a plain enable to stay on the ungated clock
  // tree with the other port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
      cfg_out_data <= '0;
    end else if (advance) begin
      cfg_out_valid <= (out_count != 3'd0) || enqueue;
      if (out_count != 3'd0) begin
        {cfg_out_last, cfg_out_data} <= out_entry[out_read];
      end else if (enqueue) begin
        {cfg_out_last, cfg_out_data} <= enqueue_word;
      end
    end
  end

endmodule
