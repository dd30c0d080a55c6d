// ======================================================================
// sor_spill_engine.v : victim choice, spill readout and pass-through
// ======================================================================

module sor_spill_engine #(
  parameter RESIDENT_PATCHES = 32
) (
  input          clk,
  input          clear,
  input          scan_enable,

  input  [7:0]   head_tag,
  input          below_low_water,
  input          wait_any,
  input          head_wait,

  input          alloc0,
  input  [5:0]   alloc0_slot,
  input  [7:0]   alloc0_tag,
  input          alloc1,
  input  [5:0]   alloc1_slot,
  input  [7:0]   alloc1_tag,
  input          done_sent,
  input  [5:0]   done_slot,
  input  [7:0]   done_tag,

  output [5:0]   slot_index,
  input          slot_open,
  input          slot_complete,
  input          slot_resident,
  input          slot_event,
  input  [7:0]   slot_tag,
  input  [8:0]   slot_count,
  input  [5:0]   slot_first_page,
  output         slot_release,
  output [5:0]   slot_release_number,

  input          stream0_open,
  input  [5:0]   stream0_slot,
  input          write0_pending,
  input  [5:0]   write0_slot,
  input          stream1_open,
  input  [5:0]   stream1_slot,
  input          write1_pending,
  input  [5:0]   write1_slot,
  output         freeze0,
  output         freeze1,
  output         pass_start,
  output [5:0]   pass_slot,

  input          pass_valid,
  input          pass_close,
  input          pass_last,
  input  [127:0] pass_data,
  output         pass_ready,

  output         request_valid,
  output [7:0]   request_tag,
  output [5:0]   request_slot,
  output [8:0]   request_count,
  output         request_complete,
  input          request_sent,

  input          answer_valid,
  input  [1:0]   answer_op,
  input  [7:0]   answer_tag,
  input  [5:0]   answer_slot,

  output         bank_request,
  output [1:0]   bank_select,
  output [7:0]   bank_row,
  input          bank_grant,
  input  [127:0] bank0_data,
  input  [127:0] bank1_data,
  input  [127:0] bank2_data,
  input  [127:0] bank3_data,

  output [5:0]   link_page,
  input  [5:0]   link_next,
  output         page_free,
  output [5:0]   page_free_number,

  input          spill_credit,
  output         spill_valid,
  output [127:0] spill_data,
  output         spill_last,
  output         busy
);

  localparam [5:0] SCAN_END = RESIDENT_PATCHES[5:0];

  localparam [3:0] IDLE    = 4'd0;
  localparam [3:0] SCAN    = 4'd1;
  localparam [3:0] SELECT  = 4'd2;
  localparam [3:0] QUIET   = 4'd3;
  localparam [3:0] REQUEST = 4'd4;
  localparam [3:0] WAIT    = 4'd5;
  localparam [3:0] READ    = 4'd6;
  localparam [3:0] TAIL    = 4'd7;
  localparam [3:0] PASS    = 4'd8;

  localparam [1:0] RULE_HEAD_WAIT = 2'd0;
  localparam [1:0] RULE_OLDEST    = 2'd1;
  localparam [1:0] RULE_LATEST    = 2'd2;
  localparam [1:0] RULE_HEAD      = 2'd3;

  localparam [1:0] GRANT       = 2'd0;
  localparam [1:0] REFUSE_FULL = 2'd1;

  reg  [3:0]   state;
  reg  [5:0]   scan_index;
  reg  [5:0]   slot_pointer;
  reg  [1:0]   victim_rule;
  reg          open_overtaken;
  reg          resident_overtaken;
  reg  [5:0]   victim_slot;
  reg  [7:0]   victim_tag;
  reg          refused_full;
  reg  [1:0]   settled;
  reg          freeze0_reg;
  reg          freeze1_reg;
  reg          victim_ok;
  reg          victim_busy;
  reg          victim_resident;
  reg  [8:0]   victim_count;
  reg          victim_still_open;
  reg          victim_still_resident;
  reg          victim_moved;

  reg          sample_valid;
  reg  [5:0]   sample_slot;
  reg          sample_open;
  reg          sample_resident;
  reg  [7:0]   sample_tag;

  reg          oldest_valid;
  reg  [5:0]   oldest_slot;
  reg  [7:0]   oldest_tag;
  reg          latest_valid;
  reg  [5:0]   latest_slot;
  reg  [7:0]   latest_tag;
  reg          head_found;
  reg          head_open;
  reg  [5:0]   head_slot;
  reg  [7:0]   head_seen;

  reg  [8:0]   read_index;
  reg  [8:0]   read_left;
  reg  [5:0]   read_page;
  reg          victim_open;
  reg          return_valid;
  reg  [1:0]   return_bank;
  reg          return_pending;
  reg          return_last;
  reg          pending_valid;
  reg          pending_last;
  reg  [127:0] pending_data;
  reg          out_valid;
  reg          out_last;
  reg  [127:0] out_data;
  reg  [2:0]   credit;
  reg          credit_in;

  wire [7:0]   age;
  wire [7:0]   oldest_age;
  wire [7:0]   latest_age;
  wire         sample_head;
  wire         needed;
  wire [7:0]   alloc0_age;
  wire [7:0]   alloc1_age;
  wire [7:0]   done_age;
  wire         oldest_reused;
  wire         latest_reused;
  wire         alloc0_beats;
  wire         alloc1_beats;
  wire         done_beats;
  wire         victim_head;
  wire         head_first;
  wire         victim_named;
  wire         victim_valid;
  wire         write_quiet;
  wire         frozen_state;
  wire         stream0_victim;
  wire         stream1_victim;
  wire         answered;
  wire         read_last;
  wire         to_pending;
  wire         credit_ok;
  wire         read_fire;
  wire         emit;
  wire         pass_take;
  wire         pending_load;
  wire         out_load;
  wire         consume;
  wire [127:0] return_data;
  wire         pending_clk;
  wire         out_clk;

  // ====================================================================
  // Victim scan
  // ====================================================================

  // Every age is counted from the present head tag, the candidates' as
  // well as the sampled slot's, so that each comparison takes both ages
  // from one head. A patch in the slice lies within 255 tags after the
  // present head, so its age is its place in sequence, and a patch that
  // starts after the head has moved, up to 255 tags after it, is younger
  // than every patch before it. The order of two patches does not change
  // while the head moves, so a candidate kept from earlier in the scan
  // stays in its place.
  assign age = sample_tag - head_tag;
  assign oldest_age = oldest_tag - head_tag;
  assign latest_age = latest_tag - head_tag;
  assign sample_head = age == 8'd0;
  assign needed = below_low_water | wait_any;

  // The slot lookup follows the scan, then the victim, from one register,
  // so that the request's victim check starts at a flip-flop
  assign slot_index = slot_pointer;

  always @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
      sample_slot <= 6'd0;
      sample_open <= 1'b0;
      sample_resident <= 1'b0;
      sample_tag <= 8'd0;
    end else begin
      sample_valid <= (state == SCAN) & (scan_index != SCAN_END);
      sample_slot <= scan_index;
      sample_open <= slot_open;
      sample_resident <= slot_resident;
      sample_tag <= slot_tag;
    end
  end

  // ====================================================================
  // Victim check and request
  // ====================================================================

  assign victim_valid = (slot_open | slot_complete | slot_resident) & (slot_tag == victim_tag);
  assign write_quiet = ~(write0_pending & (write0_slot == victim_slot)) & ~(write1_pending & (write1_slot == victim_slot));

  // The victim's stream stops until its resident part is read out. The
  // freeze is registered, so QUIET waits two cycles before it trusts the
  // registered victim checks.
  assign frozen_state = (state == QUIET) | (state == REQUEST) | (state == WAIT) | (state == READ) | (state == TAIL);
  assign stream0_victim = stream0_open & (stream0_slot == victim_slot);
  assign stream1_victim = stream1_open & (stream1_slot == victim_slot);

  always @(posedge clk) begin
    if (clear) begin
      freeze0_reg <= 1'b0;
      freeze1_reg <= 1'b0;
    end else begin
      freeze0_reg <= frozen_state & stream0_victim;
      freeze1_reg <= frozen_state & stream1_victim;
    end
  end

  assign freeze0 = freeze0_reg;
  assign freeze1 = freeze1_reg;

  // Victim checks are registered for timing. A victim whose drain starts
  // in that cycle is still requested and is then refused by the top.
  always @(posedge clk) begin
    if (clear) begin
      victim_ok <= 1'b0;
      victim_busy <= 1'b0;
      victim_resident <= 1'b0;
      victim_count <= 9'd0;
      victim_still_open <= 1'b0;
      victim_still_resident <= 1'b0;
      victim_moved <= 1'b0;
    end else begin
      victim_ok <= victim_valid;
      victim_busy <= slot_complete | ~write_quiet;
      victim_resident <= slot_resident;
      victim_count <= slot_count;
      victim_still_open <= slot_open & (slot_tag == victim_tag);
      victim_still_resident <= slot_resident & (slot_tag == victim_tag);
      victim_moved <= slot_event;
    end
  end

  // ====================================================================
  // Victim order at the request
  // ====================================================================

  // A patch that opens, or whose DONE goes, after the scan has passed its
  // slot and that beats the candidate of its rule overtakes the choice.
  // The request then goes only if the four rules still name the victim,
  // else the engine scans again. A patch that opens in a candidate's slot
  // shows that the candidate has left; it may carry the candidate's tag,
  // 256 later in sequence, so it overtakes the choice too.
  assign alloc0_age = alloc0_tag - head_tag;
  assign alloc1_age = alloc1_tag - head_tag;
  assign done_age = done_tag - head_tag;

  assign oldest_reused = oldest_valid & ((alloc0 & (alloc0_slot == oldest_slot)) | (alloc1 & (alloc1_slot == oldest_slot)));
  assign latest_reused = latest_valid & ((alloc0 & (alloc0_slot == latest_slot)) | (alloc1 & (alloc1_slot == latest_slot)));

  assign alloc0_beats = alloc0 & ((state == SCAN) ? (alloc0_slot <= scan_index) : (state != IDLE)) &
                        (alloc0_age != 8'd0) & (~oldest_valid | (alloc0_age < oldest_age));
  assign alloc1_beats = alloc1 & ((state == SCAN) ? (alloc1_slot <= scan_index) : (state != IDLE)) &
                        (alloc1_age != 8'd0) & (~oldest_valid | (alloc1_age < oldest_age));
  assign done_beats = done_sent & ((state == SCAN) ? (done_slot <= scan_index) : (state != IDLE)) &
                      (done_age != 8'd0) & (~latest_valid | (done_age > latest_age));

  // The victim's state is registered for timing. An event on its slot
  // in the cycle before makes the registered state stale, and the request
  // then waits a cycle.
  assign victim_head = victim_tag == head_tag;
  assign head_first = refused_full & head_wait;

  assign victim_named = ~victim_moved &
                        ((victim_rule == RULE_HEAD_WAIT) ? head_first & victim_head :
                         head_first                      ? 1'b0 :
                         (victim_rule == RULE_OLDEST)    ? ~open_overtaken & ~victim_head & victim_still_open :
                         (victim_rule == RULE_LATEST)    ? ~open_overtaken & ~resident_overtaken & ~victim_head & victim_still_resident :
                                                           ~open_overtaken & ~resident_overtaken & victim_head & victim_still_open);

  assign request_valid = (state == REQUEST) & victim_ok & victim_named;
  assign request_tag = victim_tag;
  assign request_slot = victim_slot;
  assign request_count = victim_count;
  assign request_complete = victim_resident;

  assign answered = (state == WAIT) & answer_valid & (answer_tag == victim_tag) & (answer_slot == victim_slot);

  // ====================================================================
  // Readout
  // ====================================================================

  // The last resident vertex of an open victim is held back, because a
  // restart of its stream would make it the patch's last vertex
  assign read_last = read_left == 9'd1;
  assign to_pending = victim_open & read_last;
  assign credit_ok = credit != 3'd0;

  assign bank_request = (state == READ) & (credit_ok | to_pending);
  assign bank_select = read_index[1:0];
  assign bank_row = {read_page, read_index[3:2]};
  assign read_fire = bank_request & bank_grant;

  assign link_page = read_page;
  assign page_free = read_fire & ((read_index[3:0] == 4'd15) | read_last);
  assign page_free_number = read_page;

  assign slot_release = state == TAIL;
  assign slot_release_number = victim_slot;
  assign pass_start = (state == TAIL) & victim_open;
  assign pass_slot = victim_slot;

  assign return_data = return_bank[1] ? (return_bank[0] ? bank3_data : bank2_data) : (return_bank[0] ? bank1_data : bank0_data);

  // ====================================================================
  // Pass-through
  // ====================================================================

  assign emit = (state == PASS) & pending_valid & credit_ok & (pass_valid | pass_close | pending_last);

  // A close always finds the held vertex, so readiness needs only a
  // credit or an empty hold register
  assign pass_ready = (state == PASS) & (~pending_valid | credit_ok);
  assign pass_take = pass_valid & pass_ready;

  assign pending_load = (return_valid & return_pending) | pass_take;
  assign out_load = (return_valid & ~return_pending) | emit;
  assign consume = (read_fire & ~to_pending) | emit;

  // ====================================================================
  // Control
  // ====================================================================

  always @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      scan_index <= 6'd0;
      slot_pointer <= 6'd0;
      victim_rule <= RULE_OLDEST;
      open_overtaken <= 1'b0;
      resident_overtaken <= 1'b0;
      victim_slot <= 6'd0;
      victim_tag <= 8'd0;
      refused_full <= 1'b0;
      settled <= 2'd0;
      oldest_valid <= 1'b0;
      oldest_slot <= 6'd0;
      oldest_tag <= 8'd0;
      latest_valid <= 1'b0;
      latest_slot <= 6'd0;
      latest_tag <= 8'd0;
      head_found <= 1'b0;
      head_open <= 1'b0;
      head_slot <= 6'd0;
      head_seen <= 8'd0;
      read_index <= 9'd0;
      read_left <= 9'd0;
      read_page <= 6'd0;
      victim_open <= 1'b0;
    end else begin
      // Candidates of the sampled slot
      if (sample_valid & sample_open & ~sample_head & (~oldest_valid | (age < oldest_age))) begin
        oldest_valid <= 1'b1;
        oldest_slot <= sample_slot;
        oldest_tag <= sample_tag;
      end
      if (sample_valid & sample_resident & ~sample_head & (~latest_valid | (age > latest_age))) begin
        latest_valid <= 1'b1;
        latest_slot <= sample_slot;
        latest_tag <= sample_tag;
      end
      if (sample_valid & (sample_open | sample_resident) & sample_head) begin
        head_found <= 1'b1;
        head_open <= sample_open;
        head_slot <= sample_slot;
        head_seen <= sample_tag;
      end

      if (alloc0_beats | alloc1_beats | oldest_reused)
        open_overtaken <= 1'b1;
      if (done_beats | latest_reused)
        resident_overtaken <= 1'b1;

      case (state)
        IDLE: begin
          if (needed) begin
            scan_index <= 6'd0;
            slot_pointer <= 6'd0;
            open_overtaken <= 1'b0;
            resident_overtaken <= 1'b0;
            oldest_valid <= 1'b0;
            latest_valid <= 1'b0;
            head_found <= 1'b0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (scan_index == SCAN_END) begin
            state <= SELECT;
            slot_pointer <= victim_slot;
          end else begin
            scan_index <= scan_index + 6'd1;
            slot_pointer <= scan_index + 6'd1;
          end
        end

        SELECT: begin
          settled <= 2'd0;
          state <= QUIET;
          if (~needed) begin
            state <= IDLE;
          end else if (refused_full & head_found & head_wait) begin
            victim_slot <= head_slot;
            slot_pointer <= head_slot;
            victim_tag <= head_seen;
            victim_rule <= RULE_HEAD_WAIT;
          end else if (oldest_valid) begin
            victim_slot <= oldest_slot;
            slot_pointer <= oldest_slot;
            victim_tag <= oldest_tag;
            victim_rule <= RULE_OLDEST;
          end else if (latest_valid) begin
            victim_slot <= latest_slot;
            slot_pointer <= latest_slot;
            victim_tag <= latest_tag;
            victim_rule <= RULE_LATEST;
          end else if (head_found & head_open) begin
            // A complete head is left to drain, which frees its pages
            // sooner than a round trip through memory would
            victim_slot <= head_slot;
            slot_pointer <= head_slot;
            victim_tag <= head_seen;
            victim_rule <= RULE_HEAD;
          end else begin
            state <= IDLE;
          end
        end

        QUIET: begin
          if (settled != 2'd2)
            settled <= settled + 2'd1;
          else if (~victim_ok)
            state <= IDLE;
          else if (~victim_busy)
            state <= REQUEST;
        end

        REQUEST: begin
          if (~victim_ok | (~victim_named & ~victim_moved))
            state <= IDLE;
          else if (request_sent)
            state <= WAIT;
        end

        WAIT: begin
          if (answered) begin
            refused_full <= answer_op == REFUSE_FULL;
            state <= IDLE;
            if (answer_op == GRANT) begin
              read_index <= 9'd0;
              read_left <= slot_count;
              read_page <= slot_first_page;
              victim_open <= stream0_victim | stream1_victim;
              state <= (slot_count == 9'd0) ? TAIL : READ;
            end
          end
        end

        READ: begin
          if (read_fire) begin
            read_index <= read_index + 9'd1;
            read_left <= read_left - 9'd1;
            if (read_index[3:0] == 4'd15)
              read_page <= link_next;
            if (read_last)
              state <= TAIL;
          end
        end

        TAIL: begin
          state <= victim_open ? PASS : IDLE;
        end

        PASS: begin
          if (emit & (pending_last | pass_close))
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Spill link
  // ====================================================================

  always @(posedge clk) begin
    if (clear) begin
      return_valid <= 1'b0;
      return_bank <= 2'd0;
      return_pending <= 1'b0;
      return_last <= 1'b0;
      pending_valid <= 1'b0;
      pending_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      credit <= 3'd4;
      credit_in <= 1'b0;
    end else begin
      return_valid <= read_fire;
      return_bank <= bank_select;
      return_pending <= to_pending;
      return_last <= read_last & ~victim_open;

      if (return_valid & return_pending) begin
        pending_valid <= 1'b1;
        pending_last <= 1'b0;
      end else if (pass_take) begin
        pending_valid <= 1'b1;
        pending_last <= pass_last;
      end else if (emit) begin
        pending_valid <= 1'b0;
      end

      out_valid <= out_load;
      if (out_load)
        out_last <= return_valid ? return_last : (pending_last | pass_close);

      credit_in <= spill_credit;
      credit <= credit - {2'd0, consume} + {2'd0, credit_in};
    end
  end

  sor_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load | clear),
    .test_enable (scan_enable),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk)
    pending_data <= return_valid ? return_data : pass_data;

  sor_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | clear),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk)
    out_data <= return_valid ? return_data : pending_data;

  assign spill_valid = out_valid;
  assign spill_data = out_data;
  assign spill_last = out_last;
  assign busy = (state != IDLE) | return_valid | pending_valid | out_valid;

endmodule
