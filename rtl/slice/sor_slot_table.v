// ======================================================================
// sor_slot_table.v : resident patch slots, state and allocation
// ======================================================================

module sor_slot_table #(
  parameter RESIDENT_PATCHES = 32
) (
  input        clk,
  input        clear,
  input        scan_enable,

  input        want0,
  input        head0,
  input  [7:0] tag0,
  output       grant0,
  output [5:0] slot0,
  input        want1,
  input        head1,
  input  [7:0] tag1,
  output       grant1,
  output [5:0] slot1,

  input        first_write0,
  input  [5:0] first_slot0,
  input  [5:0] first_page0,
  input        first_write1,
  input  [5:0] first_slot1,
  input  [5:0] first_page1,

  input        commit0_valid,
  input        commit0_write,
  input        commit0_complete,
  input        commit0_release,
  input  [5:0] commit0_slot,
  input  [8:0] commit0_count,
  input        commit1_valid,
  input        commit1_write,
  input        commit1_complete,
  input        commit1_release,
  input  [5:0] commit1_slot,
  input  [8:0] commit1_count,

  output       done_found,
  output [5:0] done_slot,
  output [7:0] done_tag,
  output [8:0] done_count,
  input        done_sent,

  input        drain_start,
  input        drain_end,
  input  [5:0] drain_slot,
  output [5:0] drain_first_page,

  input  [5:0] spill_index,
  output       spill_open,
  output       spill_complete,
  output       spill_resident,
  output [7:0] spill_tag,
  output [8:0] spill_count,
  output [5:0] spill_first_page,
  input        spill_end,
  input  [5:0] spill_end_slot,
  output       spill_event,

  input        free_command,
  input  [5:0] free_slot,
  input  [7:0] free_tag,
  output       discard,

  output       release_found,
  output [5:0] release_slot,
  input  [5:0] release_index,
  output [5:0] release_first_page,
  output [8:0] release_count,
  input        release_end,
  input  [5:0] release_end_slot,

  output       all_free,
  output       no_slot,
  output       no_spare_slot
);

  localparam SLOTS = RESIDENT_PATCHES;

  localparam [2:0] FREE     = 3'd0;
  localparam [2:0] OPEN     = 3'd1;
  localparam [2:0] COMPLETE = 3'd2;
  localparam [2:0] RESIDENT = 3'd3;
  localparam [2:0] DRAINING = 3'd4;
  localparam [2:0] DISCARD  = 3'd5;
  localparam [2:0] RELEASE  = 3'd6;

  wire [SLOTS-1:0]   free_vector;
  wire [SLOTS-1:0]   free_reversed;
  wire [SLOTS-1:0]   completed0;
  wire [SLOTS-1:0]   completed1;
  wire [SLOTS-1:0]   release_vector;
  wire [SLOTS-1:0]   discard_vector;
  wire [SLOTS*3-1:0] states;
  wire [SLOTS*8-1:0] tags;
  wire [SLOTS*6-1:0] first_pages;
  wire [SLOTS*9-1:0] counts;

  wire [5:0]         lowest;
  wire [5:0]         highest_reversed;
  wire [5:0]         highest;
  wire               any_free;
  wire               reversed_found;
  wire [SLOTS-1:0]   lowest_mask;
  wire [SLOTS-1:0]   highest_mask;
  wire               two_free;
  wire               three_free;
  wire               alone0;
  wire               alone1;
  wire               paired0;
  wire               paired1;
  reg                second_first;
  reg  [5:0]         lowest_reg;
  reg  [5:0]         highest_reg;
  reg                any_reg;
  reg                two_reg;
  reg                three_reg;
  reg                granted_reg;
  reg                fill0_valid;
  reg  [5:0]         fill0_slot;
  reg  [7:0]         fill0_tag;
  reg                fill1_valid;
  reg  [5:0]         fill1_slot;
  reg  [7:0]         fill1_tag;
  wire [2:0]         spill_state;
  wire [7:0]         spill_stored_tag;

  // ====================================================================
  // Allocation
  // ====================================================================

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : flip
      assign free_reversed[slot] = free_vector[SLOTS - 1 - slot];
    end
  endgenerate

  sor_find_first #(
    .WIDTH (SLOTS)
  ) u_lowest (
    .vector (free_vector),
    .found  (any_free),
    .index  (lowest)
  );

  sor_find_first #(
    .WIDTH (SLOTS)
  ) u_highest (
    .vector (free_reversed),
    .found  (reversed_found),
    .index  (highest_reversed)
  );

  assign highest = SLOTS[5:0] - 6'd1 - highest_reversed;
  assign lowest_mask = {{(SLOTS-1){1'b0}}, 1'b1} << lowest;
  assign highest_mask = {{(SLOTS-1){1'b0}}, 1'b1} << highest;
  assign two_free = any_free & (lowest != highest);
  assign three_free = |(free_vector & ~lowest_mask & ~highest_mask);

  // Candidates are registered for timing. They lag one cycle, so no slot
  // is granted in the cycle after a grant.
  always @(posedge clk) begin
    if (clear) begin
      lowest_reg <= 6'd0;
      highest_reg <= 6'd0;
      any_reg <= 1'b0;
      two_reg <= 1'b0;
      three_reg <= 1'b0;
      granted_reg <= 1'b0;
      second_first <= 1'b0;
      fill0_valid <= 1'b0;
      fill0_slot <= 6'd0;
      fill0_tag <= 8'd0;
      fill1_valid <= 1'b0;
      fill1_slot <= 6'd0;
      fill1_tag <= 8'd0;
    end else begin
      lowest_reg <= lowest;
      highest_reg <= highest;
      any_reg <= any_free & reversed_found;
      two_reg <= two_free;
      three_reg <= three_free;
      granted_reg <= grant0 | grant1;
      fill0_valid <= grant0;
      fill0_slot <= slot0;
      fill0_tag <= tag0;
      fill1_valid <= grant1;
      fill1_slot <= slot1;
      fill1_tag <= tag1;
      if (want0 & want1 & ~(grant0 & grant1))
        second_first <= ~second_first;
    end
  end

  // The last free slot only goes to the head patch
  assign alone0 = head0 ? any_reg : two_reg;
  assign alone1 = head1 ? any_reg : two_reg;
  assign paired0 = head0 ? two_reg : three_reg;
  assign paired1 = head1 ? two_reg : three_reg;

  assign grant0 = want0 & ~granted_reg & (second_first ? ((want1 & alone1) ? paired0 : alone0) : alone0);
  assign grant1 = want1 & ~granted_reg & (second_first ? alone1 : (grant0 ? paired1 : alone1));
  assign slot0 = lowest_reg;
  assign slot1 = highest_reg;

  // ====================================================================
  // Slot entries
  // ====================================================================

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entry
      localparam [5:0] SLOT = slot;

      reg  [2:0] state;
      reg  [2:0] state_next;
      reg  [7:0] tag;
      reg  [5:0] first_page;
      reg  [8:0] count;
      wire       alloc0_hit;
      wire       alloc1_hit;
      wire       fill0_hit;
      wire       fill1_hit;
      wire       first0_hit;
      wire       first1_hit;
      wire       count0_hit;
      wire       count1_hit;
      wire       complete0_hit;
      wire       complete1_hit;
      wire       complete_hit;
      wire       release_op_hit;
      wire       free_hit;
      wire       done_hit;
      wire       drain_start_hit;
      wire       end_hit;
      wire       field_enable;
      wire       field_clk;

      assign alloc0_hit = grant0 & (slot0 == SLOT);
      assign alloc1_hit = grant1 & (slot1 == SLOT);
      assign fill0_hit = fill0_valid & (fill0_slot == SLOT);
      assign fill1_hit = fill1_valid & (fill1_slot == SLOT);
      assign first0_hit = first_write0 & (first_slot0 == SLOT);
      assign first1_hit = first_write1 & (first_slot1 == SLOT);
      assign count0_hit = commit0_valid & commit0_write & (commit0_slot == SLOT);
      assign count1_hit = commit1_valid & commit1_write & (commit1_slot == SLOT);
      assign complete0_hit = commit0_valid & commit0_complete & (commit0_slot == SLOT);
      assign complete1_hit = commit1_valid & commit1_complete & (commit1_slot == SLOT);
      assign complete_hit = complete0_hit | complete1_hit;
      assign release_op_hit = (commit0_valid & commit0_release & (commit0_slot == SLOT)) | (commit1_valid & commit1_release & (commit1_slot == SLOT));
      assign free_hit = free_command & (free_slot == SLOT) & (tag == free_tag);
      assign done_hit = done_sent & (done_slot == SLOT);
      assign drain_start_hit = drain_start & (drain_slot == SLOT);
      assign end_hit = (drain_end & (drain_slot == SLOT)) | (spill_end & (spill_end_slot == SLOT)) | (release_end & (release_end_slot == SLOT));

      // Events of one cycle apply in order, so a FREE that meets the
      // last commit of a patch still releases it. Allocation only meets
      // a free slot and comes last, because it arrives late.
      always @(*) begin
        state_next = state;
        if (complete_hit) begin
          if (state_next == DISCARD)
            state_next = RELEASE;
          else if (state_next == OPEN)
            state_next = COMPLETE;
        end
        if (release_op_hit)
          state_next = RELEASE;
        if (done_hit & (state_next == COMPLETE))
          state_next = RESIDENT;
        if (free_hit) begin
          if (state_next == OPEN)
            state_next = DISCARD;
          else if ((state_next == COMPLETE) | (state_next == RESIDENT))
            state_next = RELEASE;
        end
        if (drain_start_hit & (state_next == RESIDENT))
          state_next = DRAINING;
        if (end_hit)
          state_next = FREE;
        if (alloc0_hit | alloc1_hit)
          state_next = OPEN;
      end

      always @(posedge clk) begin
        if (clear)
          state <= FREE;
        else
          state <= state_next;
      end

      // Tag, first page and count, written a cycle after allocation
      assign field_enable = fill0_hit | fill1_hit | first0_hit | first1_hit | count0_hit | count1_hit | clear;

      sor_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (scan_enable),
        .gated_clk   (field_clk)
      );

      always @(posedge field_clk) begin
        if (clear) begin
          tag <= 8'd0;
          first_page <= 6'd0;
          count <= 9'd0;
        end else begin
          if (fill0_hit)
            tag <= fill0_tag;
          if (fill1_hit)
            tag <= fill1_tag;
          if (fill0_hit | fill1_hit)
            count <= 9'd0;
          if (first0_hit)
            first_page <= first_page0;
          if (first1_hit)
            first_page <= first_page1;
          if (count0_hit)
            count <= commit0_count;
          if (count1_hit)
            count <= commit1_count;
        end
      end

      assign free_vector[slot] = state == FREE;
      assign completed0[slot] = complete0_hit & (state == OPEN) & ~free_hit;
      assign completed1[slot] = complete1_hit & (state == OPEN) & ~free_hit;
      assign release_vector[slot] = state == RELEASE;
      assign discard_vector[slot] = free_hit & (state == OPEN);
      assign states[slot*3 +: 3] = state;
      assign tags[slot*8 +: 8] = tag;
      assign first_pages[slot*6 +: 6] = first_page;
      assign counts[slot*9 +: 9] = count;
    end
  endgenerate

  assign discard = |discard_vector;
  assign all_free = &free_vector;

  // Free slots as the spill trigger sees them
  assign no_slot = ~any_free;
  assign no_spare_slot = ~two_free;

  // ====================================================================
  // DONE queue
  // ====================================================================

  // DONE events leave in completion order, so that the top always sees
  // the older of two patches with one tag first
  localparam       LAST_SLOT  = SLOTS - 1;
  localparam [5:0] LAST_ENTRY = LAST_SLOT[5:0];

  reg  [5:0]       write_pointer;
  reg  [5:0]       read_pointer;
  reg  [6:0]       queued;
  reg              done_valid;
  reg  [5:0]       done_head;
  reg              push0;
  reg              push1;
  reg  [5:0]       push0_slot;
  reg  [5:0]       push1_slot;
  wire [5:0]       second_pointer;
  wire [5:0]       write_step;
  wire [5:0]       read_step;
  wire             load_head;
  wire [SLOTS*6-1:0] queue_entries;
  wire [5:0]       queue_head;

  // Pushes are registered for timing
  always @(posedge clk) begin
    if (clear) begin
      push0 <= 1'b0;
      push1 <= 1'b0;
      push0_slot <= 6'd0;
      push1_slot <= 6'd0;
    end else begin
      push0 <= |completed0;
      push1 <= |completed1;
      push0_slot <= commit0_slot;
      push1_slot <= commit1_slot;
    end
  end

  assign second_pointer = (write_pointer == LAST_ENTRY) ? 6'd0 : write_pointer + 6'd1;
  assign read_step = (read_pointer == LAST_ENTRY) ? 6'd0 : read_pointer + 6'd1;
  assign write_step = (push0 & push1) ? ((second_pointer == LAST_ENTRY) ? 6'd0 : second_pointer + 6'd1) : second_pointer;
  assign load_head = (~done_valid | done_sent) & (queued != 7'd0);

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : queue
      localparam [5:0] ENTRY = slot;
      reg [5:0] value;
      always @(posedge clk) begin
        if (push0 & (write_pointer == ENTRY))
          value <= push0_slot;
        else if (push1 & (((~push0) & (write_pointer == ENTRY)) | (push0 & (second_pointer == ENTRY))))
          value <= push1_slot;
      end
      assign queue_entries[slot*6 +: 6] = value;
    end
  endgenerate

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (SLOTS)
  ) u_queue_head (
    .data     (queue_entries),
    .index    (read_pointer),
    .selected (queue_head)
  );

  always @(posedge clk) begin
    if (clear) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      queued <= 7'd0;
      done_valid <= 1'b0;
      done_head <= 6'd0;
    end else begin
      if (push0 | push1)
        write_pointer <= write_step;
      if (load_head) begin
        read_pointer <= read_step;
        done_head <= queue_head;
      end
      queued <= queued + {6'd0, push0} + {6'd0, push1} - {6'd0, load_head};
      done_valid <= load_head | (done_valid & ~done_sent);
    end
  end

  assign done_found = done_valid;
  assign done_slot = done_head;

  sor_index_mux #(
    .WIDTH (8),
    .COUNT (SLOTS)
  ) u_done_tag (
    .data     (tags),
    .index    (done_slot),
    .selected (done_tag)
  );

  sor_index_mux #(
    .WIDTH (9),
    .COUNT (SLOTS)
  ) u_done_count (
    .data     (counts),
    .index    (done_slot),
    .selected (done_count)
  );

  // ====================================================================
  // Drain and spill lookups
  // ====================================================================

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (SLOTS)
  ) u_drain_first (
    .data     (first_pages),
    .index    (drain_slot),
    .selected (drain_first_page)
  );

  sor_index_mux #(
    .WIDTH (3),
    .COUNT (SLOTS)
  ) u_spill_state (
    .data     (states),
    .index    (spill_index),
    .selected (spill_state)
  );

  sor_index_mux #(
    .WIDTH (8),
    .COUNT (SLOTS)
  ) u_spill_tag (
    .data     (tags),
    .index    (spill_index),
    .selected (spill_stored_tag)
  );

  // A slot shows OPEN a cycle before its tag is written, so the spill
  // engine reads the tag being filled
  assign spill_tag = (fill1_valid & (fill1_slot == spill_index)) ? fill1_tag :
                     (fill0_valid & (fill0_slot == spill_index)) ? fill0_tag : spill_stored_tag;

  sor_index_mux #(
    .WIDTH (9),
    .COUNT (SLOTS)
  ) u_spill_count (
    .data     (counts),
    .index    (spill_index),
    .selected (spill_count)
  );

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (SLOTS)
  ) u_spill_first (
    .data     (first_pages),
    .index    (spill_index),
    .selected (spill_first_page)
  );

  // An event that changes the state of the slot that the spill engine reads
  assign spill_event = (commit0_valid & (commit0_complete | commit0_release) & (commit0_slot == spill_index)) |
                       (commit1_valid & (commit1_complete | commit1_release) & (commit1_slot == spill_index)) |
                       (free_command & (free_slot == spill_index)) |
                       ((drain_start | drain_end) & (drain_slot == spill_index)) |
                       (release_end & (release_end_slot == spill_index)) |
                       (spill_end & (spill_end_slot == spill_index));

  assign spill_open = spill_state == OPEN;
  assign spill_complete = spill_state == COMPLETE;
  assign spill_resident = spill_state == RESIDENT;

  // ====================================================================
  // Release of freed patches
  // ====================================================================

  sor_find_first #(
    .WIDTH (SLOTS)
  ) u_release (
    .vector (release_vector),
    .found  (release_found),
    .index  (release_slot)
  );

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (SLOTS)
  ) u_release_first (
    .data     (first_pages),
    .index    (release_index),
    .selected (release_first_page)
  );

  sor_index_mux #(
    .WIDTH (9),
    .COUNT (SLOTS)
  ) u_release_count (
    .data     (counts),
    .index    (release_index),
    .selected (release_count)
  );

endmodule
