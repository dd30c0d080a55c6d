// ======================================================================
// sor_top_bist.v : BIST start sequence and March C- on top macros
// ======================================================================

module sor_top_bist (
  input          clk,
  input          clear,

  input          start_request,
  output         start_answer,
  output         start_refused,
  input          core_idle,
  output         quiesce,
  output         slice_start,
  input  [3:0]   slice_done,
  input  [15:0]  slice_fail,

  output         running,
  output         done,
  output         pass,
  output [19:0]  fail,
  output         reorder_init,

  // Patch directory, spill directory, refill A, refill B
  output [3:0]   bist_enable,
  output [7:0]   bist_address,
  output [3:0]   bist_write,
  output         bist_value,
  input  [31:0]  patch_dir_data,
  input  [63:0]  spill_dir_data,
  input  [255:0] refill_a_data,
  input  [255:0] refill_b_data
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] SETTLE  = 3'd1;
  localparam [2:0] CHECK   = 3'd2;
  localparam [2:0] MARCH   = 3'd3;
  localparam [2:0] WAIT    = 3'd4;
  localparam [2:0] FINISH  = 3'd5;

  localparam [3:0] SETTLE_CYCLES = 4'd15;

  reg  [2:0]   state;
  reg  [3:0]   settle;
  reg          answer;
  reg          refused;
  reg          quiesce_reg;
  reg          start_reg;
  reg          init_reg;
  reg          done_reg;
  reg          pass_reg;
  reg  [19:0]  fail_reg;
  reg  [3:0]   slice_seen_low;
  reg  [3:0]   memory_march;

  reg  [2:0]   element;
  reg  [7:0]   address;
  reg          phase;
  reg          march_end;
  reg  [3:0]   check_valid;
  reg          check_value;
  reg  [3:0]   macro_fail;

  wire         march_run;
  wire         march_enter;
  wire         march_leave;
  wire         op_write;
  wire         descending;
  wire         last_address;
  wire         element_end;
  wire [3:0]   in_range;
  wire         read_value;
  wire         write_value;
  wire [3:0]   mismatch;
  wire [3:0]   slice_finished;

  // ====================================================================
  // Start sequence
  // ====================================================================

  // Quiesce the streams, let the links settle, then start only from an
  // idle core
  always @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      settle <= 4'd0;
      answer <= 1'b0;
      refused <= 1'b0;
      quiesce_reg <= 1'b0;
      start_reg <= 1'b0;
      init_reg <= 1'b0;
    end else begin
      answer <= 1'b0;
      start_reg <= 1'b0;
      init_reg <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= SETTLE;
            quiesce_reg <= 1'b1;
            settle <= SETTLE_CYCLES;
          end
        end
        SETTLE: begin
          settle <= settle - 4'd1;
          if (settle == 4'd0)
            state <= CHECK;
        end
        CHECK: begin
          answer <= 1'b1;
          refused <= ~core_idle;
          if (core_idle) begin
            state <= MARCH;
            start_reg <= 1'b1;
          end else begin
            state <= IDLE;
            quiesce_reg <= 1'b0;
          end
        end
        MARCH: begin
          // march_end still holds the previous run's value in the start cycle
          if (march_end & ~start_reg)
            state <= WAIT;
        end
        WAIT: begin
          if (&slice_finished)
            state <= FINISH;
        end
        default: begin
          state <= IDLE;
          quiesce_reg <= 1'b0;
          init_reg <= 1'b1;
        end
      endcase
    end
  end

  // Each memory's BIST muxes take their select from a copy of the MARCH
  // state of their own, so that no select net spans the spine. Keep stops
  // synthesis from merging the copies with each other or with the state.
  assign march_enter = (state == CHECK) & core_idle;
  assign march_leave = (state == MARCH) & march_end & ~start_reg;

  (* keep *)
  always @(posedge clk) begin
    if (clear)
      memory_march <= 4'd0;
    else if (march_enter)
      memory_march <= 4'hf;
    else if (march_leave)
      memory_march <= 4'd0;
  end

  // A slice still shows the done flag of an earlier run until the start
  // reaches it
  always @(posedge clk) begin
    if (clear | start_reg)
      slice_seen_low <= 4'd0;
    else
      slice_seen_low <= slice_seen_low | ~slice_done;
  end

  assign slice_finished = slice_seen_low & slice_done;

  always @(posedge clk) begin
    if (clear) begin
      done_reg <= 1'b0;
      pass_reg <= 1'b0;
      fail_reg <= 20'd0;
    end else if (start_reg) begin
      done_reg <= 1'b0;
      pass_reg <= 1'b0;
      fail_reg <= 20'd0;
    end else if (state == FINISH) begin
      done_reg <= 1'b1;
      pass_reg <= (slice_fail == 16'd0) & (macro_fail == 4'd0);
      fail_reg <= {macro_fail, slice_fail};
    end
  end

  // ====================================================================
  // March C- over all four macros at once
  // ====================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 r0. Each macro takes part below its own depth.
  assign march_run = state == MARCH;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | ((element != 3'd5) & phase);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address & (op_write | (element == 3'd5));
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign in_range[0] = 1'b1;
  assign in_range[1] = ~address[7];
  assign in_range[2] = address[7:6] == 2'd0;
  assign in_range[3] = address[7:6] == 2'd0;

  always @(posedge clk) begin
    if (clear | start_reg) begin
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
      march_end <= 1'b0;
    end else if (march_run & ~march_end) begin
      if ((element == 3'd0) | (element == 3'd5))
        phase <= 1'b0;
      else
        phase <= ~phase;
      if (element_end & (element == 3'd5)) begin
        march_end <= 1'b1;
      end else if (element_end) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        phase <= 1'b0;
      end else if (op_write | (element == 3'd5)) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Read data arrive a cycle after the read
  always @(posedge clk) begin
    if (clear) begin
      check_valid <= 4'd0;
      check_value <= 1'b0;
    end else begin
      check_valid <= {4{march_run & ~march_end & ~op_write}} & in_range;
      check_value <= read_value;
    end
  end

  // Solid backgrounds, so a word fails when any bit differs from the
  // expected value
  assign mismatch[0] = check_value ? ~&patch_dir_data : |patch_dir_data;
  assign mismatch[1] = check_value ? ~&spill_dir_data : |spill_dir_data;
  assign mismatch[2] = check_value ? ~&refill_a_data : |refill_a_data;
  assign mismatch[3] = check_value ? ~&refill_b_data : |refill_b_data;

  always @(posedge clk) begin
    if (clear | start_reg)
      macro_fail <= 4'd0;
    else
      macro_fail <= macro_fail | (check_valid & mismatch);
  end

  assign bist_enable = memory_march;
  assign bist_address = address;
  assign bist_write = {4{march_run & ~march_end & op_write}} & in_range;
  assign bist_value = write_value;

  assign start_answer = answer;
  assign start_refused = refused;
  assign quiesce = quiesce_reg;
  assign slice_start = start_reg;
  assign running = (state == MARCH) | (state == WAIT) | (state == FINISH);
  assign done = done_reg;
  assign pass = pass_reg;
  assign fail = fail_reg;
  assign reorder_init = init_reg;

endmodule
