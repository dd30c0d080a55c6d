// ======================================================================
// sor_stream_ctrl.v : open patch and protocol checks of one stream
// ======================================================================

module sor_stream_ctrl (
  input          clk,
  input          clear,

  input          vertex_valid,
  input  [16:0]  vertex_control,
  output         vertex_pop,
  input  [7:0]   head_tag,
  input          frozen,

  output         slot_want,
  output         slot_head,
  output [7:0]   slot_tag,
  input          slot_grant,
  input  [5:0]   slot_granted,
  output         page_want,

  output         op_fire,
  output [1:0]   op_kind,
  output [5:0]   op_slot,
  output [7:0]   op_index,
  output         op_last,
  input          write_ready,
  input          stage_ready,
  input          page_grant,
  output         wait_page,

  output         pass_valid,
  output         pass_close,
  output         pass_last,
  input          pass_ready,

  input          discard,
  input  [5:0]   discard_slot,
  input          pass_start,
  input  [5:0]   pass_slot,

  output         open,
  output         open_resident,
  output [5:0]   open_slot,
  output         wait_slot,
  output         error_index,
  output         error_last
);

  localparam [1:0] OP_WRITE   = 2'd0;
  localparam [1:0] OP_CLOSE   = 2'd1;
  localparam [1:0] OP_RELEASE = 2'd2;

  localparam [1:0] MODE_RESIDENT = 2'd0;
  localparam [1:0] MODE_PASS     = 2'd1;
  localparam [1:0] MODE_DISCARD  = 2'd2;

  reg        open_reg;
  reg  [8:0] expected;
  reg  [7:0] open_tag;
  reg  [5:0] slot;
  reg  [1:0] mode;
  reg        error_index_reg;
  reg        error_last_reg;

  wire [7:0] tag;
  wire [7:0] index;
  wire       last;
  wire       active;
  wire       in_order;
  wire       restart;
  wire       start;
  wire       bad;
  wire       resident;
  wire       passing;
  wire       discarding;
  wire       op_write;
  wire       op_close;
  wire       op_release;
  wire       restart_done;
  wire       accept;

  // Vertex fields
  assign tag = vertex_control[7:0];
  assign index = vertex_control[15:8];
  assign last = vertex_control[16];

  // Protocol checks
  assign active = vertex_valid & ~frozen;
  assign in_order = open_reg & ({1'b0, index} == expected) & (tag == open_tag);
  assign restart = open_reg & (expected != 9'd0) & (index == 8'd0);
  assign start = ~open_reg & (index == 8'd0);
  assign bad = ~restart & ~in_order & ~start;

  assign resident = mode == MODE_RESIDENT;
  assign passing = mode == MODE_PASS;
  assign discarding = mode == MODE_DISCARD;

  // Slot and page requests
  assign slot_want = active & start;
  assign slot_head = tag == head_tag;
  assign slot_tag = tag;
  assign wait_slot = slot_want & ~slot_grant;
  // A wider page request than needed only shifts the tie between streams
  assign page_want = active & (index[3:0] == 4'd0);

  // Operations for the write pipeline
  assign op_write = active & ((start & slot_grant) | (in_order & resident));
  assign op_close = active & restart & resident;
  assign op_release = active & discarding & (restart | (in_order & last));

  assign op_fire = (op_write & write_ready) | ((op_close | op_release) & stage_ready);
  // A held stream still counts as waiting for its page, so that a head
  // chosen for its wait is still named when its request goes out
  assign wait_page = vertex_valid & ((start & slot_grant) | (in_order & resident)) & (index[3:0] == 4'd0) & ~page_grant;
  assign op_kind = op_write ? OP_WRITE : (op_close ? OP_CLOSE : OP_RELEASE);
  assign op_slot = open_reg ? slot : slot_granted;
  assign op_index = index;
  assign op_last = last;

  // Pass-through to the spill engine
  assign pass_valid = active & in_order & passing;
  assign pass_close = active & restart & passing;
  assign pass_last = last;

  // A restart closes the open patch first and keeps the vertex
  assign restart_done = active & restart & (passing ? pass_ready : stage_ready);

  assign accept = active & (bad | (op_write & write_ready) | (in_order & passing & pass_ready) | (in_order & discarding & (~last | stage_ready)));

  assign vertex_pop = accept;

  always @(posedge clk) begin
    if (clear) begin
      open_reg <= 1'b0;
      expected <= 9'd0;
      open_tag <= 8'd0;
      slot <= 6'd0;
      mode <= MODE_RESIDENT;
      error_index_reg <= 1'b0;
      error_last_reg <= 1'b0;
    end else begin
      error_index_reg <= active & bad;
      error_last_reg <= restart_done;

      if (slot_want & slot_grant) begin
        open_reg <= 1'b1;
        expected <= 9'd0;
        open_tag <= tag;
        slot <= slot_granted;
        mode <= MODE_RESIDENT;
      end

      if (accept & ~bad) begin
        expected <= {1'b0, index} + 9'd1;
        if (last)
          open_reg <= 1'b0;
      end

      if (restart_done)
        open_reg <= 1'b0;

      if (discard & open_reg & resident & (discard_slot == slot))
        mode <= MODE_DISCARD;

      if (pass_start & open_reg & resident & (pass_slot == slot))
        mode <= MODE_PASS;
    end
  end

  assign open = open_reg;
  assign open_resident = open_reg & resident;
  assign open_slot = slot;
  assign error_index = error_index_reg;
  assign error_last = error_last_reg;

endmodule
