`timescale 1ns/1ps
// Microwave nets that drive the buffer write ports or flops that rst_mw_n
// does not clear, bound to the RTL for the resets run (make mw-edges). They
// may change only at a clk_mw edge, or while the core reset holds the
// microwave side. The check waits 1 ps after a change so that the edge of the
// same time step has been seen.
module acm_mw_edge_check (
  input logic        clk_mw,
  input logic        mw_xrst_n,
  input logic [63:0] watched
);

  realtime edge_time = -1.0;

  always @(posedge clk_mw) edge_time = $realtime;

  realtime changed;

  always @(watched) begin
    changed = $realtime;
    #0.001;
    if (mw_xrst_n === 1'b1 && edge_time >= 0.0 && changed != edge_time) begin
      $display("ERROR at %0.3f ns: %m saw %h change between clk_mw edges (last edge at %0.3f ns)", changed, watched,
               edge_time);
      cliffrose_acm_tb.error_count++;
    end
  end

endmodule

bind acm_mw_ingress acm_mw_edge_check u_edge_check (
  .clk_mw    (clk_mw),
  .mw_xrst_n (mw_xrst_n),
  .watched   (64'({buffer_write_enable_even, buffer_write_enable_odd, buffer_write_address, last_word, accept,
                   first_word && open}))
);

bind acm_mw_link acm_mw_edge_check u_edge_check (
  .clk_mw    (clk_mw),
  .mw_xrst_n (mw_xrst_n),
  .watched   (64'({command_drive, command_ack, command_new && !command_drive, report_send, report_pin_valid,
                   report_pin_data}))
);
