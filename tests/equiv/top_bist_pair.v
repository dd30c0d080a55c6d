// ======================================================================
// top_bist_pair.v : former and current top BIST side by side
// ======================================================================

module top_bist_pair (
  input          clk,
  input          clear,
  input          start_request,
  input          core_idle,
  input  [3:0]   slice_done,
  input  [15:0]  slice_fail,
  input  [31:0]  patch_dir_data,
  input  [63:0]  spill_dir_data,
  input  [255:0] refill_a_data,
  input  [255:0] refill_b_data,
  output         answer_before,
  output         answer_after,
  output         refused_before,
  output         refused_after,
  output         quiesce_before,
  output         quiesce_after,
  output         start_before,
  output         start_after,
  output         running_before,
  output         running_after,
  output         done_before,
  output         done_after,
  output         pass_before,
  output         pass_after,
  output [19:0]  fail_before,
  output [19:0]  fail_after,
  output         init_before,
  output         init_after,
  output [3:0]   enable_before,
  output [3:0]   enable_after,
  output [7:0]   address_before,
  output [7:0]   address_after,
  output [3:0]   write_before,
  output [3:0]   write_after,
  output         value_before,
  output         value_after
);

  wire enable;

  // The former single enable stands for all four memories
  assign enable_before = {4{enable}};

  sor_top_bist_before u_before (
    .clk (clk), .clear (clear),
    .start_request (start_request), .start_answer (answer_before), .start_refused (refused_before),
    .core_idle (core_idle), .quiesce (quiesce_before), .slice_start (start_before),
    .slice_done (slice_done), .slice_fail (slice_fail),
    .running (running_before), .done (done_before), .pass (pass_before), .fail (fail_before),
    .reorder_init (init_before),
    .bist_enable (enable), .bist_address (address_before), .bist_write (write_before),
    .bist_value (value_before),
    .patch_dir_data (patch_dir_data), .spill_dir_data (spill_dir_data),
    .refill_a_data (refill_a_data), .refill_b_data (refill_b_data)
  );

  sor_top_bist u_after (
    .clk (clk), .clear (clear),
    .start_request (start_request), .start_answer (answer_after), .start_refused (refused_after),
    .core_idle (core_idle), .quiesce (quiesce_after), .slice_start (start_after),
    .slice_done (slice_done), .slice_fail (slice_fail),
    .running (running_after), .done (done_after), .pass (pass_after), .fail (fail_after),
    .reorder_init (init_after),
    .bist_enable (enable_after), .bist_address (address_after), .bist_write (write_after),
    .bist_value (value_after),
    .patch_dir_data (patch_dir_data), .spill_dir_data (spill_dir_data),
    .refill_a_data (refill_a_data), .refill_b_data (refill_b_data)
  );

endmodule
