// ======================================================================
// sor_head_ctrl.v : head tag, patch queue and beat schedule
// ======================================================================

module sor_head_ctrl (
  input          clk,
  input          core_clear,
  input          clear,
  input          active,

  input          desc_push,
  input          desc_spilled,
  input  [1:0]   desc_owner,
  input  [5:0]   desc_slot,
  input  [7:0]   desc_count,
  input  [6:0]   desc_index,
  output [2:0]   desc_space,

  output         head_valid,
  output         head_spilled,
  output [6:0]   head_index,
  output         next_valid,
  output         next_spilled,
  output [6:0]   next_index,
  input          refill_ready,
  input          refill_large,
  input          refill_buffer,
  input  [7:0]   refill_count,

  output [3:0]   drain_pop,
  output [3:0]   drain_first,
  output [3:0]   drain_last,
  output [23:0]  drain_slot,

  output         read_valid,
  output         read_buffer,
  output [5:0]   read_line,
  output         read_free,

  output         beat_valid,
  output [4:0]   beat_source,
  output         beat_keep_high,
  output         beat_last,
  output         beat_spilled,
  output [6:0]   beat_index,
  input          beat_leave,

  input          release_valid,
  output [7:0]   head_tag,

  input          walk_hit,
  input          cap_valid,
  output         idle
);

  localparam [2:0] CREDITS = 3'd7;

  // Queue entry: [6:0] last beat, [7] odd count, [14:8] spill index,
  // [20:15] slot, [22:21] owner, [23] spilled

  reg  [7:0]   head;
  reg  [95:0]  queue;
  reg  [2:0]   queue_count;
  reg  [6:0]   beat;
  reg  [2:0]   credits;
  reg  [6:0]   held_last;
  reg          held_odd;
  reg          held_large;
  reg          held_buffer;

  reg  [3:0]   pop_reg;
  reg  [3:0]   first_reg;
  reg  [3:0]   last_reg;
  reg  [23:0]  slot_reg;
  reg          read_valid_reg;
  reg          read_buffer_reg;
  reg  [5:0]   read_line_reg;
  reg          read_free_reg;
  reg          beat_valid_reg;
  reg  [4:0]   beat_source_reg;
  reg           beat_keep_high_reg;
  reg          beat_last_reg;
  reg          beat_spilled_reg;
  reg  [6:0]   beat_index_reg;

  reg          hit_counting;
  reg  [3:0]   hit_cycles;

  wire [23:0]  entry_new;
  wire [23:0]  entry0;
  wire         spilled0;
  wire [6:0]   last_live;
  wire         odd_live;
  wire [6:0]   last_beat;
  wire         odd;
  wire         split;
  wire         buffer;
  wire         first;
  wire         ready0;
  wire         issue;
  wire         final_beat;
  wire         pop;
  wire [2:0]   append_at;
  wire         output_idle;
  wire         hit_start;

  // ====================================================================
  // Patch queue
  // ====================================================================

  // Counts arrive modulo 256. The last beat is (count - 1) / 2, so a
  // count of 256 still gives beat 127.
  assign entry_new = {desc_spilled, desc_owner, desc_slot, desc_index, desc_count[0], desc_count[7:1] - {6'd0, ~desc_count[0]}};
  assign append_at = queue_count - {2'd0, pop};

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_queue
      wire        load_new;
      wire [23:0] following;

      assign load_new = desc_push & (append_at == i);

      if (i < 3) begin : g_follow
        assign following = queue[24*i+47:24*i+24];
      end else begin : g_end
        assign following = 24'd0;
      end

      always @(posedge clk) begin
        if (load_new)
          queue[24*i+23:24*i] <= entry_new;
        else if (pop)
          queue[24*i+23:24*i] <= following;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      queue_count <= 3'd0;
    else
      queue_count <= append_at + {2'd0, desc_push};
  end

  assign desc_space = 3'd4 - queue_count;

  assign entry0 = queue[23:0];
  assign head_valid = queue_count != 3'd0;
  assign head_spilled = entry0[23];
  assign head_index = entry0[14:8];
  assign next_valid = queue_count[2:1] != 2'd0;
  assign next_spilled = queue[47];
  assign next_index = queue[38:32];

  // ====================================================================
  // Beat schedule
  // ====================================================================

  // A refilled patch takes its count from the buffer record at its first
  // beat. Records of a split patch free up while it drains, so the
  // figures are held from then on.
  assign spilled0 = entry0[23];
  assign last_live = spilled0 ? (refill_count[7:1] - {6'd0, ~refill_count[0]}) : entry0[6:0];
  assign odd_live = spilled0 ? refill_count[0] : entry0[7];
  assign first = beat == 7'd0;
  assign last_beat = first ? last_live : held_last;
  assign odd = first ? odd_live : held_odd;
  assign split = first ? refill_large : held_large;
  assign buffer = first ? refill_buffer : held_buffer;

  assign ready0 = ~spilled0 | refill_ready;
  assign issue = active & head_valid & (credits != 3'd0) & (~first | ready0);
  assign final_beat = beat == last_beat;
  assign pop = issue & final_beat;

  always @(posedge clk) begin
    if (clear) begin
      beat <= 7'd0;
      credits <= CREDITS;
    end else begin
      if (issue)
        beat <= final_beat ? 7'd0 : beat + 7'd1;
      credits <= credits - {2'd0, issue} + {2'd0, beat_leave};
    end
  end

  always @(posedge clk) begin
    if (issue & first) begin
      held_last <= last_live;
      held_odd <= odd_live;
      held_large <= refill_large;
      held_buffer <= refill_buffer;
    end
  end

  // ====================================================================
  // Link registers
  // ====================================================================

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_pop
      wire load;

      assign load = issue & ~spilled0 & (entry0[22:21] == k);

      always @(posedge clk) begin
        if (clear)
          pop_reg[k] <= 1'b0;
        else
          pop_reg[k] <= load;
      end

      always @(posedge clk) begin
        if (load) begin
          first_reg[k] <= first;
          last_reg[k] <= final_beat;
          slot_reg[6*k+5:6*k] <= entry0[20:15];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear) begin
      read_valid_reg <= 1'b0;
      beat_valid_reg <= 1'b0;
    end else begin
      read_valid_reg <= issue & spilled0;
      beat_valid_reg <= issue;
    end
  end

  // Beats of a split patch come from A up to beat 63, then from B
  always @(posedge clk) begin
    if (issue & spilled0) begin
      read_buffer_reg <= split ? beat[6] : buffer;
      read_line_reg <= beat[5:0];
      read_free_reg <= final_beat | (split & (beat == 7'd63));
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      beat_source_reg <= spilled0 ? 5'b10000 : ({1'b0, 4'b0001 << entry0[22:21]});
      // A beat always keeps its low half; only the last beat of an odd
      // patch drops the high half
      beat_keep_high_reg <= ~(final_beat & odd);
      beat_last_reg <= final_beat;
      beat_spilled_reg <= spilled0;
      beat_index_reg <= entry0[14:8];
    end
  end

  assign drain_pop = pop_reg;
  assign drain_first = first_reg;
  assign drain_last = last_reg;
  assign drain_slot = slot_reg;
  assign read_valid = read_valid_reg;
  assign read_buffer = read_buffer_reg;
  assign read_line = read_line_reg;
  assign read_free = read_free_reg;
  assign beat_valid = beat_valid_reg;
  assign beat_source = beat_source_reg;
  assign beat_keep_high = beat_keep_high_reg;
  assign beat_last = beat_last_reg;
  assign beat_spilled = beat_spilled_reg;
  assign beat_index = beat_index_reg;

  // ====================================================================
  // Head tag
  // ====================================================================

  // The head advances when its last beat has left the capture port.
  // BIST keeps it.
  always @(posedge clk) begin
    if (core_clear)
      head <= 8'd0;
    else if (release_valid)
      head <= head + 8'd1;
  end

  assign head_tag = head;

  assign output_idle = (credits == CREDITS) & first;
  assign idle = output_idle & ~head_valid;

  // ====================================================================
  // Directory hit latency
  // ====================================================================

  // A hit is the head found done and resident by the walker, or whole in
  // a refill buffer, with the output empty. Its first beat must reach
  // the capture register within 10 cycles.
  assign hit_start = output_idle & ((~head_valid & walk_hit) | (head_valid & spilled0 & refill_ready));

  always @(posedge clk) begin
    if (clear) begin
      hit_counting <= 1'b0;
      hit_cycles <= 4'd0;
    end else if (hit_counting) begin
      if (cap_valid)
        hit_counting <= 1'b0;
      else if (hit_cycles != 4'd15)
        hit_cycles <= hit_cycles + 4'd1;
    end else if (hit_start & active) begin
      hit_counting <= 1'b1;
      hit_cycles <= 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!clear && hit_counting && cap_valid)
      assert (hit_cycles <= 4'd10);
  end

endmodule
