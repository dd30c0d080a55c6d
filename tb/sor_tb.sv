// ======================================================================
// sor_tb.sv : self-checking top-level testbench of sor_top
// ======================================================================

module sor_tb;

  // ====================================================================
  // Table sizes and encodings shared with tests/gen_cases.py
  // ====================================================================

  localparam int DEPTH       = 16384;
  localparam int BEATS       = 65536;
  localparam int GATES       = 256;
  localparam int STEPS       = 4096;
  localparam int PHASE_WORDS = 16 * 24;
  localparam int LINES       = 16384;
  localparam int QUEUE       = 1024;

  localparam int GATE_POSITION = 1;
  localparam int GATE_QUIET    = 2;
  localparam int GATE_SPILLS   = 3;
  localparam int GATE_BEAT     = 4;
  localparam int GATE_FLAG     = 5;
  localparam int GATE_TIMER    = 6;

  localparam int STEP_END          = 0;
  localparam int STEP_WAIT_BEAT    = 1;
  localparam int STEP_WRITE        = 2;
  localparam int STEP_RELEASE      = 3;
  localparam int STEP_EXPECT       = 4;
  localparam int STEP_QUIET        = 5;
  localparam int STEP_SPILLED      = 6;
  localparam int STEP_MEMORY       = 7;
  localparam int STEP_CAPTURE      = 8;
  localparam int STEP_AT_LEAST     = 9;
  localparam int STEP_BIST         = 10;
  localparam int STEP_BIST_RACE    = 11;
  localparam int STEP_IDLE         = 12;
  localparam int STEP_HEAD         = 13;
  localparam int STEP_PHASE_SPILLS = 15;
  localparam int STEP_BUSY         = 16;
  localparam int STEP_ACCEPT_ORDER = 17;
  localparam int STEP_HELD_REQUEST = 18;
  localparam int STEP_RESIDENT     = 19;
  localparam int STEP_CYCLES       = 20;
  localparam int STEP_NAME         = 21;
  localparam int STEP_MARK         = 22;
  localparam int STEP_WAIT_SPILLS  = 23;
  localparam int STEP_VICTIMS      = 24;

  localparam int FLAG_LATENCY  = 1;
  localparam int FLAG_PROTOCOL = 2;
  localparam int FLAG_VICTIM   = 4;
  localparam int FLAG_NO_SPILL = 8;
  localparam int FLAG_RATE     = 16;

  localparam int MEMORY_HOLD  = 4;
  localparam int CAPTURE_HOLD = 4;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_SPILL_BASE  = 8'h01;
  localparam logic [7:0] REG_LOW_WATER   = 8'h02;
  localparam logic [7:0] REG_STATUS      = 8'h03;
  localparam logic [7:0] REG_ERROR       = 8'h04;
  localparam logic [7:0] REG_BIST        = 8'h05;
  localparam logic [7:0] REG_PATCH_COUNT = 8'h06;
  localparam logic [7:0] REG_SPILL_COUNT = 8'h07;

  localparam logic [31:0] ID_VALUE   = 32'h534F5201;
  localparam real         REG_PERIOD = 5.0;
  localparam int          BIST_LIMIT = 4096;
  localparam int          REG_LIMIT  = 12;

  // Victim rules seen from the ports, in cycles
  localparam int RESIDENT_PATCHES = 32;
  localparam int SCAN_CYCLES      = 38;    // end of one spill to the next request, at least
  localparam int OPEN_LAG         = 4;     // first vertex accepted to its slot
  localparam int DONE_LAG         = 10;    // last vertex accepted to its DONE, none queued ahead
  localparam int POP_EARLY        = 16;    // first pop ahead of the first beat
  localparam int POP_AHEAD        = 16;    // patches ahead of a popped one that have not left
  localparam int REQUEST_EARLY    = 6;     // SPILL_REQ ahead of line 0 of its victim
  localparam int END_LAG          = 6;     // end of a spill in the slice to its last line
  localparam int LEAVES           = 1024;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  real  period_ns     = 0.943;
  real  clk_high_ns;
  real  clk_low_ns;
  real  reg_offset_ns;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  logic rst_n         = 1'b0;
  logic reg_rst_n     = 1'b0;

  logic [7:0] vin_valid = '0;
  wire  [7:0]   vin_ready;
  logic [127:0] vin_data [8];

  wire          cap_valid;
  logic cap_ready = 1'b0;
  wire  [255:0] cap_data;
  wire  [1:0]   cap_keep;

  wire          mem_req_valid;
  logic mem_req_ready = 1'b0;
  wire          mem_req_write;
  wire  [31:0]  mem_req_addr;
  wire  [255:0] mem_req_data;
  logic mem_rsp_valid = 1'b0;
  wire          mem_rsp_ready;
  logic [255:0] mem_rsp_data = '0;

  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [48:0] scan_in   = '0;
  wire  [48:0]  scan_out;

  sor_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .vin0_valid    (vin_valid[0]),
    .vin0_ready    (vin_ready[0]),
    .vin0_data     (vin_data[0]),
    .vin1_valid    (vin_valid[1]),
    .vin1_ready    (vin_ready[1]),
    .vin1_data     (vin_data[1]),
    .vin2_valid    (vin_valid[2]),
    .vin2_ready    (vin_ready[2]),
    .vin2_data     (vin_data[2]),
    .vin3_valid    (vin_valid[3]),
    .vin3_ready    (vin_ready[3]),
    .vin3_data     (vin_data[3]),
    .vin4_valid    (vin_valid[4]),
    .vin4_ready    (vin_ready[4]),
    .vin4_data     (vin_data[4]),
    .vin5_valid    (vin_valid[5]),
    .vin5_ready    (vin_ready[5]),
    .vin5_data     (vin_data[5]),
    .vin6_valid    (vin_valid[6]),
    .vin6_ready    (vin_ready[6]),
    .vin6_data     (vin_data[6]),
    .vin7_valid    (vin_valid[7]),
    .vin7_ready    (vin_ready[7]),
    .vin7_data     (vin_data[7]),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_keep      (cap_keep),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Run selection and random numbers
  // ====================================================================

  string       test_name    = "workload";
  bit          trace        = 1'b0;
  int          seed         = 1;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // The bench keeps its own generator, because gate-level runs reseed $urandom.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // ====================================================================
  // Failure report
  // ====================================================================

  bit          failed    = 1'b0;
  int unsigned cycle     = 0;
  string       case_name = "";

  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d, %0.3f ns)", why, test_name, seed, cycle, $realtime);
    end
    $finish;
  endtask

  function automatic string in_case(input string why);
    return case_name == "" ? why : {"case ", case_name, ": ", why};
  endfunction

  // ====================================================================
  // Case tables
  // ====================================================================

  logic [167:0] stim        [8*DEPTH];
  logic [63:0]  beat_table  [BEATS];
  logic [63:0]  gate_table  [GATES];
  logic [63:0]  step_table  [STEPS];
  logic [31:0]  phase_table [PHASE_WORDS];
  int unsigned  accept_cycle [8*DEPTH];
  bit           was_spilled [BEATS];

  int phase_count;
  int cycle_budget;
  int gap_lead;

  function automatic int phase_word(int phase, int word);
    return int'(phase_table[16 * (phase + 1) + word]);
  endfunction

  function automatic int stim_index(logic [19:0] reference);
    return int'(reference[19:17]) * DEPTH + int'(reference[16:0]);
  endfunction

  // ====================================================================
  // Shared state
  // ====================================================================

  // Sequencer controls, read by the cycle process
  int          phase_request      = -1;
  int          request_serial     = 0;
  bit [63:0]   released           = '0;
  int          capture_mode       = 0;
  int          memory_mode        = 0;
  int          delay_min          = 10;
  int          delay_max          = 20;
  bit          started            = 1'b0;
  bit          bist_watch         = 1'b0;
  logic [31:0] spill_base         = '0;
  logic [31:0] spill_base_next    = '0;
  bit          spill_base_pending = 1'b0;

  // Phase state, owned by the cycle process
  int loaded_serial  = 0;
  bit phase_active   = 1'b0;
  int phase_now      = -1;
  int phase_flags    = 0;
  int position   [8];
  int stream_end [8];
  int beat_start;
  int beat_end;
  int exp_ptr        = 0;

  // Stream drivers
  bit offering   [8];
  bit armed      [8];
  int gate_now   [8];
  int gate_wait  [8];
  int delay_left [8];

  // Activity
  int unsigned quiet_cycles        = 0;
  int unsigned stalled_cycles      = 0;
  int unsigned mem_activity_cycle  = 0;
  int unsigned req_low_cycle       = 0;
  int unsigned cap_low_cycle       = 0;
  int unsigned bist_activity_cycle = 0;

  // Output bookkeeping
  int unsigned last_beat_cycle     = 0;
  int unsigned patch_first_cycle   = 0;
  int unsigned patch_low_cycle     = 0;
  bit          patch_spilled       = 1'b0;
  bit          previous_valid      = 1'b0;
  bit          previous_spilled    = 1'b0;
  int unsigned previous_last_cycle = 0;
  int unsigned patches_since_reset = 0;
  int unsigned spills_since_reset  = 0;
  int unsigned phase_spills        = 0;
  int unsigned refill_reads        = 0;
  int          drain_max           = 0;
  int          drain_measured      = 0;
  int          drain_refilled      = 0;
  int          gap_max             = 0;
  int          gap_measured        = 0;
  int          latency_max         = 0;
  int          latency_checked     = 0;
  int          latency_bound       = 0;
  int          patches_total       = 0;
  int          refilled_64         = 0;
  int          refilled_large      = 0;
  int          bist_runs           = 0;
  int          bist_refusals       = 0;

  // Memory model
  logic [255:0] memory_lines [LINES];
  bit           line_written [LINES];
  bit           slot_live    [128];
  bit           slot_last    [128];
  logic [7:0]   slot_tag     [128];
  logic [6:0]   slot_of_tag  [256];
  bit           tag_spilled  [256];
  bit           tag_left     [256];
  bit           tag_written  [256];
  logic [1:0]   tag_slice    [256];
  bit           slice_spilling [4];
  logic [7:0]   slice_spill_tag [4];
  logic [255:0] queue_data   [QUEUE];
  int unsigned  queue_due    [QUEUE];

  // Response queue and ready patterns
  int          queue_head      = 0;
  int          queue_count     = 0;
  int unsigned last_due        = 0;
  int          memory_stretch  = 0;
  bit          memory_level    = 1'b1;
  int          capture_stretch = 0;

  // Handshake history
  bit           cap_hold     = 1'b0;
  logic [257:0] cap_held;
  bit           req_hold     = 1'b0;
  logic [288:0] req_held;
  bit           rst_n_seen   = 1'b0;
  int           since_rise   = 100;
  logic [7:0]   ready_seen   = '0;
  int           reset_pulses = 0;

  // Patch history for the victim rules
  int unsigned open_cycle   [256];
  int unsigned close_cycle  [256];
  int unsigned begin_cycle  [256];
  int unsigned spill_cycle  [256];
  int unsigned vertex_count [256];
  int unsigned leave_cycle  [LEAVES];
  int unsigned scan_floor   [4];
  int          victims_judged   = 0;
  int          victims_decisive = 0;

  // Vertex rate
  int          stall_allowance = 0;
  int unsigned stalls [8];
  int unsigned starts [8];

  // ====================================================================
  // Gates
  // ====================================================================

  function automatic bit gate_open(int index, int waited);
    logic [63:0] gate;
    int          kind;
    int          stream;
    int          value;
    int          timeout;
    gate    = gate_table[index];
    kind    = int'(gate[3:0]);
    stream  = int'(gate[7:4]);
    value   = int'(gate[31:8]);
    timeout = int'(gate[51:32]);
    if (timeout != 0 && waited >= timeout)
      return 1'b1;
    case (kind)
      GATE_POSITION: return position[stream] >= value;
      GATE_QUIET:    return quiet_cycles >= value;
      GATE_SPILLS:   return phase_spills >= value;
      GATE_BEAT:     return exp_ptr >= value;
      GATE_FLAG:     return released[value];
      GATE_TIMER:    return waited >= value;
      default:       return 1'b1;
    endcase
  endfunction

  // ====================================================================
  // Capture check
  // ====================================================================

  task automatic take_beat();
    logic [63:0] beat;
    logic [63:0] closing;
    int          low;
    int          high;
    int          count;
    int          tag;
    int          done_cycle;
    int          gap;
    logic [19:0] last_reference;

    if (!phase_active || exp_ptr >= beat_end)
      fail($sformatf("capture beat %h with no beat expected", cap_data[127:0]));
    beat  = beat_table[exp_ptr];
    low   = stim_index(beat[19:0]);
    high  = stim_index(beat[39:20]);
    count = int'(beat[52:44]);
    tag   = int'(beat[60:53]);
    if (cap_keep !== beat[41:40])
      fail($sformatf("beat %0d of patch tag %0d: keep %b, expected %b", exp_ptr, tag, cap_keep, beat[41:40]));
    if (cap_data[127:0] !== stim[low][127:0])
      fail($sformatf("beat %0d of patch tag %0d: low vertex %h, expected %h", exp_ptr, tag, cap_data[127:0], stim[low][127:0]));
    if (beat[41] && cap_data[255:128] !== stim[high][127:0])
      fail($sformatf("beat %0d of patch tag %0d: high vertex %h, expected %h", exp_ptr, tag, cap_data[255:128], stim[high][127:0]));

    if (trace && (beat[42] || beat[43]))
      $display("%0d beat %0d %s of patch tag %0d, %0d vertices", cycle, exp_ptr, beat[42] ? "first" : "last", tag, count);
    if (beat[42]) begin
      closing        = beat_table[exp_ptr + (count + 1) / 2 - 1];
      last_reference = count % 2 == 0 ? closing[39:20] : closing[19:0];
      done_cycle     = int'(accept_cycle[stim_index(last_reference)]);

      // A patch closed by the next index 0 is done only then, so it is not timed.
      if (!stim[stim_index(last_reference)][80])
        done_cycle = 0;

      patch_first_cycle = cycle;
      patch_low_cycle   = 0;
      begin_cycle[tag]  = cycle;
      patch_spilled     = tag_spilled[tag];
      was_spilled[exp_ptr] = tag_spilled[tag];
      patches_total++;
      if (patch_spilled && count == 64)
        refilled_64++;
      if (patch_spilled && count > 128)
        refilled_large++;

      // Gap behind the previous patch when this one was done and resident
      if (previous_valid && !previous_spilled && !patch_spilled && done_cycle != 0
          && done_cycle + gap_lead <= previous_last_cycle && cap_low_cycle < previous_last_cycle) begin
        gap = int'(cycle - previous_last_cycle - 1);
        gap_measured++;
        if (gap > gap_max)
          gap_max = gap;
        if (gap > 0)
          fail($sformatf("%0d idle cycles ahead of patch tag %0d, which was done and resident", gap, tag));
      end

      // Latency from the last vertex of the head
      if ((phase_flags & FLAG_LATENCY) != 0 && done_cycle != 0 && !patch_spilled
          && (!previous_valid || previous_last_cycle < done_cycle)
          && mem_activity_cycle < accept_cycle[low] && cap_low_cycle < done_cycle) begin
        latency_checked++;
        if (cycle - done_cycle > latency_max)
          latency_max = int'(cycle - done_cycle);
        if (cycle - done_cycle > latency_bound)
          fail($sformatf("patch tag %0d: first beat %0d cycles after its last vertex, bound %0d", tag,
                         cycle - done_cycle, latency_bound));
      end
    end else if (cycle != last_beat_cycle + 1 && cap_low_cycle < last_beat_cycle && !(patch_spilled && count > 128)) begin
      fail($sformatf("patch tag %0d: %0d idle cycles inside the patch", tag, cycle - last_beat_cycle - 1));
    end
    if (cap_low_cycle > patch_low_cycle)
      patch_low_cycle = cap_low_cycle;

    if (beat[43]) begin
      if (count == 64 && patch_low_cycle < patch_first_cycle) begin
        drain_measured++;
        if (patch_spilled)
          drain_refilled++;
        if (int'(cycle - patch_first_cycle + 1) > drain_max)
          drain_max = int'(cycle - patch_first_cycle + 1);
      end
      if (tag_spilled[tag]) begin
        slot_live[slot_of_tag[tag]] = 1'b0;
        tag_spilled[tag] = 1'b0;
      end
      tag_left[tag] = 1'b1;
      leave_cycle[patches_since_reset % LEAVES] = cycle;
      patches_since_reset++;
      previous_valid      = 1'b1;
      previous_spilled    = patch_spilled;
      previous_last_cycle = cycle;
    end
    last_beat_cycle = cycle;
    exp_ptr++;
  endtask

  // ====================================================================
  // Victim rules
  // ====================================================================

  function automatic logic [7:0] head_at(input int unsigned when);
    int unsigned count;
    count = patches_since_reset;
    while (count > 0 && patches_since_reset - count < LEAVES && leave_cycle[(count - 1) % LEAVES] > when)
      count--;
    return count[7:0];
  endfunction

  // Pops go in tag order, and an incomplete patch stops them.
  function automatic bit may_have_popped(input logic [7:0] tag);
    logic [7:0] ahead;
    ahead = patches_since_reset[7:0];
    if (8'(tag - ahead) >= POP_AHEAD)
      return 1'b0;
    for (; ahead != tag; ahead++)
      if (tag_left[ahead] || close_cycle[ahead] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Patches that the victim rules of a slice can name in one cycle. A patch
  // whose slot, completion or first pop is not yet certain in that cycle
  // counts both ways. Rule 1 is left out, because these phases keep spill
  // entries free and no request is refused for want of one.
  function automatic logic [255:0] rule_choice(input logic [1:0] slice, input logic [7:0] victim, input int unsigned when);
    logic [255:0] incomplete;
    logic [255:0] complete;
    logic [255:0] named;
    logic [7:0]   head;
    logic [7:0]   tag;
    int           age;
    int           oldest;
    int           latest;
    bit           popped;
    bit           placed;
    bit           closed;
    bit           done;

    head       = head_at(when);
    incomplete = '0;
    complete   = '0;
    named      = '0;
    oldest     = 256;
    latest     = -1;

    // Candidates of rules 2 and 3
    for (int number = 0; number < 256; number++) begin
      tag = 8'(number);
      if (tag_slice[tag] != slice || open_cycle[tag] == 0 || open_cycle[tag] > when || tag == head)
        continue;
      if (spill_cycle[tag] != 0 && tag != victim)
        continue;
      if (begin_cycle[tag] != 0 && begin_cycle[tag] <= when)
        continue;
      age        = int'(8'(tag - head));
      placed     = open_cycle[tag] + OPEN_LAG <= when;
      closed     = close_cycle[tag] != 0 && close_cycle[tag] <= when;
      done       = closed && close_cycle[tag] + DONE_LAG <= when;
      popped     = begin_cycle[tag] != 0 ? begin_cycle[tag] <= when + POP_EARLY : may_have_popped(tag);
      if (!done) begin
        incomplete[tag] = 1'b1;
        if (placed && !closed && age < oldest)
          oldest = age;
      end
      if (closed) begin
        complete[tag] = 1'b1;
        if (done && placed && !popped && age > latest)
          latest = age;
      end
    end

    // Rule 2, then rule 3 where rule 2 may find nothing, then rule 4
    for (int number = 0; number < 256; number++) begin
      tag = 8'(number);
      age = int'(8'(tag - head));
      if (incomplete[tag] && age <= oldest)
        named[tag] = 1'b1;
      if (oldest == 256 && complete[tag] && age >= latest)
        named[tag] = 1'b1;
    end
    if (oldest == 256 && latest < 0 && tag_slice[head] == slice && open_cycle[head] != 0 && open_cycle[head] <= when
        && (spill_cycle[head] == 0 || head == victim)
        && !(close_cycle[head] != 0 && close_cycle[head] + DONE_LAG <= when))
      named[head] = 1'b1;
    return named;
  endfunction

  function automatic string tag_list(input logic [255:0] tags);
    string text;
    text = "";
    for (int number = 0; number < 256; number++)
      if (tags[number])
        text = text == "" ? $sformatf("%0d", number) : $sformatf("%s or %0d", text, number);
    return text == "" ? "none" : text;
  endfunction

  function automatic string storage_held(input logic [1:0] slice);
    int slots;
    int pages;
    slots = 0;
    pages = 0;
    for (int tag = 0; tag < 256; tag++)
      if (tag_slice[tag] == slice && open_cycle[tag] != 0 && !tag_left[tag] && spill_cycle[tag] == 0) begin
        slots++;
        pages += int'((vertex_count[tag] + 15) / 16);
      end
    return $sformatf("%0d of %0d slots and %0d of 64 pages held", slots, RESIDENT_PATCHES, pages);
  endfunction

  // The next choice of a slice starts its scan once the spill before it has
  // ended, and that end can come no sooner than the victim's last vertex.
  task automatic spill_ended(input logic [1:0] slice, input logic [7:0] tag);
    int unsigned floor;
    floor = cycle - END_LAG;
    if (close_cycle[tag] > floor)
      floor = close_cycle[tag];
    if (floor > scan_floor[slice])
      scan_floor[slice] = floor;
  endtask

  // The request left the slice at least SCAN_CYCLES after the end of the
  // spill before it, or after a mark, and at least REQUEST_EARLY cycles before
  // line 0 of its victim. Every cycle of that window is tried.
  task automatic judge_victim(input logic [1:0] slice, input logic [7:0] tag);
    logic [255:0] named;
    int unsigned  from;
    int unsigned  to;
    to   = cycle - REQUEST_EARLY;
    from = scan_floor[slice] + SCAN_CYCLES;
    if (from > to)
      from = scan_floor[slice] < to ? scan_floor[slice] : to;
    named = '0;
    for (int unsigned when = from; when <= to; when++)
      named |= rule_choice(slice, tag, when);
    victims_judged++;
    if (!named[tag])
      fail(in_case($sformatf("slice %0d wrote tag %0d to memory, the victim rules name tag %s (cycles %0d to %0d, head %0d to %0d)",
                             slice, tag, tag_list(named), from, to, head_at(from), head_at(to))));
    if ($countones(named) == 1)
      victims_decisive++;
    if (trace)
      $display("%0d victim tag %0d of slice %0d, named %s over cycles %0d to %0d", cycle, tag, slice, tag_list(named), from, to);
  endtask

  // ====================================================================
  // Memory requests
  // ====================================================================

  // A spill never starts for a patch that has left, and a slice has one
  // patch in spill, so its spills reach memory one after the other.
  task automatic spill_start(input logic [7:0] tag, input bit protocol);
    logic [1:0] slice;
    logic [7:0] previous;
    slice    = tag_slice[tag];
    previous = slice_spill_tag[slice];
    if (tag_left[tag] && !protocol)
      fail($sformatf("spill of patch tag %0d, which has already left the capture port", tag));
    if (slice_spilling[slice] && previous != tag && !tag_written[previous] && !protocol)
      fail($sformatf("spill of tag %0d started before the last line of tag %0d from slice %0d", tag, previous, slice));
    slice_spilling[slice]  = 1'b1;
    slice_spill_tag[slice] = tag;
    tag_written[tag]       = 1'b0;
  endtask

  task automatic take_request();
    logic [13:0]  line;
    logic [6:0]   slot;
    logic [6:0]   number;
    logic [127:0] low;
    logic [127:0] high;
    bit           protocol;
    int unsigned  due;
    line     = mem_req_addr[13:0];
    slot     = mem_req_addr[13:7];
    number   = mem_req_addr[6:0];
    protocol = (phase_flags & FLAG_PROTOCOL) != 0;

    if (mem_req_addr[31:14] !== spill_base[31:14] && !(spill_base_pending && mem_req_addr[31:14] === spill_base_next[31:14]))
      fail($sformatf("memory address %h outside the spill region at %h", mem_req_addr, spill_base));

    if (trace)
      $display("%0d memory %s slot %0d line %0d tag %0d", cycle, mem_req_write ? "write" : "read", slot, number,
               mem_req_write ? mem_req_data[71:64] : slot_tag[slot]);
    if (mem_req_write) begin
      low  = mem_req_data[127:0];
      high = mem_req_data[255:128];
      if (low[79:72] != {number, 1'b0})
        fail($sformatf("line %0d of slot %0d holds vertex %0d", number, slot, low[79:72]));
      if (slot_live[slot] && slot_tag[slot] != low[71:64] && !protocol)
        fail($sformatf("slot %0d written for tag %0d while patch tag %0d has not left", slot, low[71:64], slot_tag[slot]));
      if (!slot_live[slot])
        slot_last[slot] = 1'b0;
      slot_live[slot] = 1'b1;
      slot_tag[slot]  = low[71:64];
      slot_of_tag[low[71:64]] = slot;
      tag_spilled[low[71:64]] = 1'b1;
      if (number == 0) begin
        spill_start(low[71:64], protocol);
        spills_since_reset++;
        phase_spills++;
        spill_cycle[low[71:64]] = cycle;
        if ((phase_flags & FLAG_NO_SPILL) != 0)
          fail(in_case($sformatf("slice %0d wrote tag %0d to memory, expected no spill (%s)", tag_slice[low[71:64]],
                                 low[71:64], storage_held(tag_slice[low[71:64]]))));
        if ((phase_flags & FLAG_VICTIM) != 0)
          judge_victim(tag_slice[low[71:64]], low[71:64]);
      end
      if (low[80] || (high[79:72] == {number, 1'b1} && high[71:64] == low[71:64] && high[80])) begin
        slot_last[slot] = 1'b1;
        tag_written[low[71:64]] = 1'b1;
        spill_ended(tag_slice[low[71:64]], low[71:64]);
      end
      memory_lines[line] = mem_req_data;
      line_written[line] = 1'b1;
    end else begin
      if (!line_written[line])
        fail($sformatf("read of slot %0d line %0d, which was never written", slot, number));
      if (!protocol && !slot_live[slot])
        fail($sformatf("read of slot %0d line %0d after its patch left", slot, number));
      if (!protocol && !slot_last[slot])
        fail($sformatf("read of slot %0d line %0d before the line with the last vertex was written", slot, number));
      if (queue_count >= QUEUE)
        fail("memory model queue overflow");
      queue_data[(queue_head + queue_count) % QUEUE] = memory_lines[line];
      due = cycle + delay_min + (delay_max > delay_min ? random_below(delay_max - delay_min + 1) : 0);
      if (due > last_due)
        last_due = due;
      queue_due[(queue_head + queue_count) % QUEUE] = last_due;
      queue_count++;
      refill_reads++;
    end
  endtask

  // ====================================================================
  // Cycle process
  // ====================================================================

  always @(posedge clk) begin : cycle_process
    logic [167:0] entry;
    bit           moved;
    bit           response_taken;
    logic [7:0]   offer;
    int           next_gate;

    cycle++;
    moved = 1'b0;

    // Core reset
    if (!rst_n) begin
      if (rst_n_seen) begin
        rst_n_seen  = 1'b0;
        queue_count = 0;
        last_due    = 0;
        for (int slot = 0; slot < 128; slot++) begin
          slot_live[slot] = 1'b0;
          slot_last[slot] = 1'b0;
        end
        for (int tag = 0; tag < 256; tag++) begin
          tag_spilled[tag] = 1'b0;
          tag_left[tag]    = 1'b0;
        end
        for (int slice = 0; slice < 4; slice++)
          slice_spilling[slice] = 1'b0;
        for (int line = 0; line < LINES; line++)
          line_written[line] = 1'b0;
        patches_since_reset = 0;
        spills_since_reset  = 0;
        previous_valid      = 1'b0;
      end
      if (started && (vin_ready !== 8'h00 || cap_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
        fail($sformatf("ports active during rst_n: vin_ready %b cap_valid %b mem_req_valid %b mem_rsp_ready %b",
                       vin_ready, cap_valid, mem_req_valid, mem_rsp_ready));
      cap_hold   = 1'b0;
      req_hold   = 1'b0;
      since_rise = 0;
      ready_seen = '0;
    end else begin
      rst_n_seen = 1'b1;
      if (since_rise < 8) begin
        since_rise++;
        ready_seen = ready_seen | vin_ready;
        if (since_rise == 8 && started && reset_pulses > 0 && ready_seen != 8'hFF)
          fail($sformatf("vertex ports not ready within 8 cycles of rst_n rising: %b", ready_seen));
      end
    end

    // Phase load
    if (request_serial != loaded_serial) begin
      loaded_serial = request_serial;
      phase_active  = phase_request >= 0;
      phase_now     = phase_request;
      for (int s = 0; s < 8; s++) begin
        offering[s] = 1'b0;
        armed[s]    = 1'b0;
      end
      if (phase_active) begin
        for (int s = 0; s < 8; s++) begin
          position[s]   = phase_word(phase_now, s);
          stream_end[s] = phase_word(phase_now + 1, s);
        end
        beat_start      = phase_word(phase_now, 8);
        beat_end        = phase_word(phase_now + 1, 8);
        phase_flags     = phase_word(phase_now, 12);
        latency_bound   = phase_word(phase_now, 13);
        exp_ptr         = beat_start;
        phase_spills    = 0;
        case_name       = "";
        stall_allowance = phase_word(phase_now, 15);
        victims_judged  = 0;
        victims_decisive = 0;
        for (int s = 0; s < 8; s++) begin
          stalls[s] = 0;
          starts[s] = 0;
        end
        for (int slice = 0; slice < 4; slice++)
          scan_floor[slice] = cycle;
        previous_valid  = 1'b0;
        latency_checked = 0;
        latency_max     = 0;
        if ((phase_flags & FLAG_LATENCY) != 0 && latency_bound == 0)
          fail($sformatf("phase %0d has no latency bound", phase_now));
      end
    end

    // Capture port
    if (cap_ready == 1'b0)
      cap_low_cycle = cycle;
    if (started && rst_n) begin
      if (cap_hold && (cap_valid !== 1'b1 || cap_keep !== cap_held[257:256] || cap_data[127:0] !== cap_held[127:0]
                       || (cap_keep[1] && cap_data[255:128] !== cap_held[255:128])))
        fail("capture beat changed while cap_ready was low");
      if (cap_valid === 1'b1 && cap_ready) begin
        take_beat();
        moved = 1'b1;
      end
      cap_hold = cap_valid === 1'b1 && !cap_ready;
      cap_held = {cap_keep, cap_data};
    end

    // Memory request port
    if (started && rst_n) begin
      if (req_hold && (mem_req_valid !== 1'b1 || mem_req_write !== req_held[288] || mem_req_addr !== req_held[287:256]
                       || (mem_req_write && mem_req_data !== req_held[255:0])))
        fail("memory request changed while mem_req_ready was low");
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        take_request();
        moved = 1'b1;
      end
      req_hold = mem_req_valid === 1'b1 && !mem_req_ready;
      req_held = {mem_req_write, mem_req_addr, mem_req_data};
    end

    // Memory response port
    response_taken = 1'b0;
    if (!rst_n) begin
      mem_rsp_valid <= 1'b0;
    end else begin
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        queue_head     = (queue_head + 1) % QUEUE;
        queue_count--;
        response_taken = 1'b1;
        moved          = 1'b1;
      end
      if (!mem_rsp_valid || response_taken) begin
        if (queue_count > 0 && queue_due[queue_head] <= cycle
            && !((memory_mode == 1 || memory_mode == 3) && random_below(10) < 3)) begin
          mem_rsp_valid <= 1'b1;
          mem_rsp_data  <= queue_data[queue_head];
        end else begin
          mem_rsp_valid <= 1'b0;
        end
      end
    end
    if (mem_req_valid === 1'b1 || queue_count > 0 || mem_rsp_valid)
      mem_activity_cycle = cycle;
    if (mem_req_valid !== 1'b1)
      req_low_cycle = cycle;

    // Vertex streams
    for (int s = 0; s < 8; s++) begin
      if ((phase_flags & FLAG_RATE) != 0 && phase_active && rst_n && vin_valid[s] && vin_ready[s] !== 1'b1) begin
        stalls[s]++;
        if (stalls[s] > starts[s] + 1 + stall_allowance)
          fail(in_case($sformatf("stream %0d held not ready for %0d cycles over %0d patch starts, at most %0d allowed, tag %0d index %0d waiting",
                                 s, stalls[s], starts[s] + 1, starts[s] + 1 + stall_allowance, vin_data[s][71:64],
                                 vin_data[s][79:72])));
      end
      if (vin_valid[s] && vin_ready[s] === 1'b1) begin
        accept_cycle[s * DEPTH + position[s]] = cycle;
        if (vin_data[s][79:72] == 8'd0) begin
          tag_slice[vin_data[s][71:64]] = 2'(s / 2);
          tag_left[vin_data[s][71:64]]  = 1'b0;
          open_cycle[vin_data[s][71:64]]   = cycle;
          close_cycle[vin_data[s][71:64]]  = 0;
          begin_cycle[vin_data[s][71:64]]  = 0;
          spill_cycle[vin_data[s][71:64]]  = 0;
          vertex_count[vin_data[s][71:64]] = 0;
          starts[s]++;
        end
        vertex_count[vin_data[s][71:64]]++;
        if (vin_data[s][80])
          close_cycle[vin_data[s][71:64]] = cycle;
        if (trace && (vin_data[s][79:72] == 0 || vin_data[s][80]))
          $display("%0d stream %0d vertex %0d of tag %0d, last %0d", cycle, s, vin_data[s][79:72], vin_data[s][71:64],
                   vin_data[s][80]);
        position[s]++;
        offering[s] = 1'b0;
        armed[s]    = 1'b0;
        moved       = 1'b1;
      end
      if (!offering[s] && phase_active && position[s] < stream_end[s]) begin
        entry = stim[s * DEPTH + position[s]];
        if (!armed[s]) begin
          armed[s]      = 1'b1;
          gate_now[s]   = int'(entry[163:156]);
          gate_wait[s]  = 0;
          delay_left[s] = int'(entry[155:148]);
        end
        while (gate_now[s] != 0 && gate_open(gate_now[s], gate_wait[s])) begin
          next_gate    = int'(gate_table[gate_now[s]][59:52]);
          gate_now[s]  = next_gate;
          gate_wait[s] = 0;
        end
        if (gate_now[s] != 0)
          gate_wait[s]++;
        else if (exp_ptr < int'(entry[147:128]))
          ;
        else if (delay_left[s] > 0)
          delay_left[s]--;
        else begin
          offering[s] = 1'b1;
          vin_data[s] <= entry[127:0];
        end
      end
      offer[s] = offering[s];
    end
    vin_valid <= offer;

    // BIST port watch
    if (bist_watch && bist_activity_cycle == 0 && (vin_ready !== 8'h00 || cap_valid === 1'b1 || mem_req_valid === 1'b1))
      bist_activity_cycle = cycle;

    // Ready patterns
    case (capture_mode)
      1: cap_ready <= random_word() & 1;
      2: begin
        if (capture_stretch > 0) begin
          capture_stretch--;
          cap_ready <= 1'b0;
        end else if (random_below(16) == 0) begin
          capture_stretch = 1 + random_below(40);
          cap_ready <= 1'b0;
        end else begin
          cap_ready <= 1'b1;
        end
      end
      3: cap_ready <= random_below(5) == 0;
      CAPTURE_HOLD: cap_ready <= 1'b0;
      default: cap_ready <= 1'b1;
    endcase
    case (memory_mode)
      1: mem_req_ready <= random_below(10) < 7 && queue_count < QUEUE - 8;
      2: begin
        if (memory_stretch > 0) begin
          memory_stretch--;
        end else begin
          memory_level   = !memory_level;
          memory_stretch = memory_level ? 50 + random_below(250) : 100 + random_below(700);
        end
        mem_req_ready <= memory_level && queue_count < QUEUE - 8;
      end
      3: mem_req_ready <= random_below(10) < 3 && queue_count < QUEUE - 8;
      MEMORY_HOLD: mem_req_ready <= 1'b0;
      default: mem_req_ready <= queue_count < QUEUE - 8;
    endcase

    // Progress
    if (moved || (vin_valid & vin_ready) != 0) begin
      quiet_cycles   = 0;
      stalled_cycles = 0;
    end else begin
      quiet_cycles++;
      if (phase_active && exp_ptr < beat_end)
        stalled_cycles++;
    end
    if (stalled_cycles > 40000)
      fail($sformatf("no transfer for 40000 cycles, beat %0d of %0d, streams at %0d %0d %0d %0d %0d %0d %0d %0d",
                     exp_ptr, beat_end, position[0], position[1], position[2], position[3],
                     position[4], position[5], position[6], position[7]));
    if (cycle > cycle_budget)
      fail("watchdog: run exceeds its cycle budget");
  end

  // ====================================================================
  // Register port protocol
  // ====================================================================

  bit ack_before      = 1'b0;
  bit req_before      = 1'b0;
  bit port_low_before = 1'b1;

  always @(posedge reg_clk) begin : register_monitor
    if (started) begin
      if (!reg_rst_n && port_low_before && cfg_ack === 1'b1)
        fail("cfg_ack high during reg_rst_n");
      if (reg_rst_n && !port_low_before) begin
        if (cfg_ack === 1'b1 && !ack_before && !req_before)
          fail("cfg_ack rose with no request");
        if (cfg_ack === 1'b0 && ack_before && req_before)
          fail("cfg_ack fell while cfg_req was high");
      end
    end
    ack_before      = cfg_ack === 1'b1;
    req_before      = cfg_req;
    port_low_before = !reg_rst_n;
  end

  // ====================================================================
  // Register accesses
  // ====================================================================

  real core_fall_ns = -1.0e9;
  real core_rise_ns = -1.0e9;
  real port_fall_ns = -1.0e9;
  real port_rise_ns = -1.0e9;
  bit  keep_request = 1'b0;
  int  linger       = 0;

  // One four-phase access. acked is 0 when reg_rst_n ended it before cfg_ack.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input bit at_once,
                        output logic [31:0] read_data, output bit error, output bit acked,
                        output int cycles, output real request_ns, output real ack_ns);
    if (!at_once)
      @(posedge reg_clk);
    cfg_write  <= write;
    cfg_addr   <= address;
    cfg_wdata  <= data;
    cfg_req    <= 1'b1;
    request_ns = $realtime;
    cycles     = 0;
    acked      = 1'b0;
    read_data  = '0;
    error      = 1'b0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n && !keep_request)
        break;
      if (reg_rst_n && cfg_ack === 1'b1) begin
        acked     = 1'b1;
        read_data = cfg_rdata;
        error     = cfg_err;
        break;
      end
      if (cycles > 400)
        fail($sformatf("no cfg_ack for the access to register %h", address));
    end
    ack_ns  = $realtime;
    if (acked) begin
      repeat (linger) begin
        @(posedge reg_clk);
        if (cfg_ack !== 1'b1)
          fail($sformatf("cfg_ack fell while cfg_req was held, register %h", address));
      end
    end
    cfg_req <= 1'b0;
    if (acked) begin
      for (int wait_cycles = 0; cfg_ack !== 1'b0; wait_cycles++) begin
        @(posedge reg_clk);
        if (wait_cycles > 64)
          fail($sformatf("cfg_ack stays high after cfg_req fell, register %h", address));
      end
      if (error === 1'bx || ^read_data === 1'bx)
        fail($sformatf("unknown cfg_err or cfg_rdata from register %h", address));
      if ((write || error) && read_data != 0)
        fail($sformatf("cfg_rdata %h on a write or failed access to register %h", read_data, address));
    end
  endtask

  function automatic bit reset_near(real from_ns, real to_ns);
    return (core_fall_ns <= to_ns && (core_rise_ns >= from_ns || !rst_n))
        || (port_fall_ns <= to_ns && (port_rise_ns >= from_ns || !reg_rst_n));
  endfunction

  task automatic plain_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    bit          acked;
    int          cycles;
    real         request_ns;
    real         ack_ns;
    int unsigned start_cycle;
    start_cycle = cycle;
    if (write && address == REG_SPILL_BASE) begin
      spill_base_next    = data;
      spill_base_pending = 1'b1;
    end
    access(write, address, data, 1'b0, read_data, error, acked, cycles, request_ns, ack_ns);
    if (!acked)
      fail($sformatf("access to register %h ended by a reset", address));
    if (cycles > REG_LIMIT && !reset_near(request_ns - 4 * REG_PERIOD, ack_ns))
      fail($sformatf("access to register %h took %0d reg_clk cycles", address, cycles));
    if (write && address == REG_SPILL_BASE && !error)
      spill_base = data;
    spill_base_pending = 1'b0;

    // A request that waits at the memory port throughout the access sits in a buffer.
    if (!write && address == REG_STATUS && !error && read_data[0] && req_low_cycle < start_cycle)
      fail("STATUS reads idle while a memory request waits for mem_req_ready");
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    plain_access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write of %h to register %h failed", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    plain_access(1'b0, address, 0, data, error);
    if (error)
      fail($sformatf("read of register %h failed", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic reg_refused(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    plain_access(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s of register %h completed without cfg_err", write ? "write" : "read", address));
  endtask

  // ====================================================================
  // BIST
  // ====================================================================

  // A poll that still reads running proves the ports were held from the start
  // to that poll's request, so activity up to then is a failure.
  task automatic wait_bist(input int unsigned start_cycle);
    logic [31:0] value;
    int unsigned poll_cycle;
    bist_watch          = 1'b1;
    bist_activity_cycle = 0;
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    forever begin
      poll_cycle = cycle;
      reg_read(REG_BIST, value);
      if (value[1])
        break;
      if (!value[0])
        fail($sformatf("BIST neither running nor done: %h", value));
      if (bist_activity_cycle != 0 && bist_activity_cycle <= poll_cycle)
        fail("a port was active while BIST ran");
      if (poll_cycle - start_cycle > BIST_LIMIT)
        fail($sformatf("BIST still running %0d cycles after its start", poll_cycle - start_cycle));
    end
    bist_watch = 1'b0;
    if (value !== 32'h6)
      fail($sformatf("BIST register reads %h after the run, expected done and pass", value));
    reg_expect(REG_STATUS, 32'h0, 32'h2);
  endtask

  task automatic bist_start(input bit refused);
    logic [31:0] read_data;
    bit          error;
    plain_access(1'b1, REG_BIST, 32'h1, read_data, error);
    if (refused) begin
      if (!error)
        fail("BIST started while the core was busy");
      reg_expect(REG_BIST, 32'h0, 32'h1);
    end else begin
      if (error)
        fail("BIST refused while the core was idle");
      wait_bist(cycle);
    end
  endtask

  task automatic bist_race(input int flag, input int offset);
    logic [31:0] read_data;
    bit          error;
    int unsigned ack_cycle;
    fork
      plain_access(1'b1, REG_BIST, 32'h1, read_data, error);
      begin
        wait (cfg_req === 1'b1);
        repeat (offset) @(posedge clk);
        released[flag] = 1'b1;
      end
    join
    ack_cycle = cycle;
    if (!error) begin
      bist_runs++;
      wait_bist(ack_cycle);
    end else begin
      bist_refusals++;
    end
  endtask

  // ====================================================================
  // Phases and steps
  // ====================================================================

  bit abort_steps = 1'b0;

  task automatic load_phase(input int phase);
    phase_request = phase;
    request_serial++;
    wait (loaded_serial == request_serial);
  endtask

  task automatic request_phase(input int phase);
    phase_request = phase;
    request_serial++;
  endtask

  // Wait fork is avoided, since Verilator builds it into code that does not compile.
  bit steps_busy = 1'b0;

  task automatic steps_in_background(input int phase);
    steps_busy = 1'b1;
    fork
      begin
        run_steps(phase);
        steps_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_beat(input int beat);
    while (exp_ptr < beat && !abort_steps)
      @(posedge clk);
  endtask

  task automatic run_steps(input int phase);
    logic [63:0] step;
    int          op;
    logic [7:0]  argument;
    logic [47:0] value;
    logic [31:0] data;
    int unsigned earlier;
    int unsigned later;
    for (int number = phase_word(phase, 11); number < STEPS && !abort_steps; number++) begin
      step     = step_table[number];
      op       = int'(step[7:0]);
      argument = step[15:8];
      value    = step[63:16];
      case (op)
        STEP_END:
          break;
        STEP_WAIT_BEAT:
          wait_beat(int'(value));
        STEP_WRITE:
          reg_write(argument, value[31:0]);
        STEP_RELEASE:
          released[argument] = 1'b1;
        STEP_EXPECT:
          reg_expect(argument, value[31:0], 32'hFFFFFFFF);
        STEP_QUIET:
          while (quiet_cycles < value && !abort_steps)
            @(posedge clk);
        STEP_CYCLES:
          for (int waited = 0; waited < value && !abort_steps; waited++)
            @(posedge clk);
        STEP_NAME:
          for (int letter = 0; letter < 6 && value[8 * letter +: 8] != 0; letter++)
            case_name = $sformatf("%s%c", case_name, value[8 * letter +: 8]);
        STEP_MARK:
          for (int slice = 0; slice < 4; slice++)
            if (scan_floor[slice] < cycle)
              scan_floor[slice] = cycle;
        STEP_WAIT_SPILLS:
          while (phase_spills < value && !abort_steps)
            @(posedge clk);
        STEP_VICTIMS: begin
          $display("phase %0d: %0d victims judged, %0d of them the only patch named", phase_now, victims_judged,
                   victims_decisive);
          if (victims_decisive < value)
            fail(in_case($sformatf("%0d of %0d victims were the only patch named, expected at least %0d",
                                   victims_decisive, victims_judged, value)));
        end
        STEP_SPILLED: begin
          wait_beat(int'(value) + 1);
          if (!abort_steps && !was_spilled[value])
            fail($sformatf("the patch at beat %0d was not spilled", value));
        end
        STEP_RESIDENT: begin
          wait_beat(int'(value) + 1);
          if (!abort_steps && was_spilled[value])
            fail($sformatf("the patch at beat %0d was spilled", value));
        end
        STEP_MEMORY: begin
          memory_mode = int'(value[3:0]);
          delay_min   = int'(value[15:4]);
          delay_max   = int'(value[27:16]);
        end
        STEP_CAPTURE:
          capture_mode = int'(value[3:0]);
        STEP_AT_LEAST: begin
          reg_read(argument, data);
          if (data < value[31:0])
            fail($sformatf("register %h reads %0d, expected at least %0d", argument, data, value));
        end
        STEP_BIST:
          bist_start(argument[0]);
        STEP_BIST_RACE:
          bist_race(int'(argument), int'(value));
        STEP_IDLE:
          wait_idle();
        STEP_HEAD:
          reg_expect(REG_STATUS, {16'h0, value[7:0], 8'h0}, 32'h0000FF00);
        STEP_PHASE_SPILLS:
          if (phase_spills != value)
            fail($sformatf("%0d patches spilled in this phase, expected %0d", phase_spills, value));
        STEP_BUSY:
          reg_expect(REG_STATUS, 32'h0, 32'h1);
        STEP_HELD_REQUEST:
          held_request(int'(value));
        STEP_ACCEPT_ORDER: begin
          earlier = accept_cycle[stim_index(value[19:0])];
          later   = accept_cycle[stim_index(value[39:20])];
          if (earlier == 0 || later <= earlier)
            fail($sformatf("vertices accepted in cycles %0d and %0d, not in the order the case relies on", earlier, later));
        end
        default:
          fail($sformatf("unknown step %0d", op));
      endcase
    end
  endtask

  // A spill write waits while mem_req_ready is held low. STATUS must read busy
  // and a BIST start must be refused until the request has gone.
  task automatic held_request(input int limit);
    logic [31:0] status;
    for (int waited = 0; mem_req_valid !== 1'b1 || req_low_cycle + 8 > cycle; waited++) begin
      if (waited > limit)
        fail("no memory request waits while mem_req_ready is held low");
      @(posedge clk);
    end
    reg_read(REG_STATUS, status);
    bist_start(1'b1);
    if (mem_req_valid !== 1'b1)
      fail("memory request left while mem_req_ready was held low");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
      if (polls > 40)
        fail($sformatf("STATUS shows busy after all traffic, %h", status));
    end
  endtask

  task automatic wait_phase(input int phase);
    bit done;
    do begin
      @(posedge clk);
      done = exp_ptr >= beat_end;
      for (int s = 0; s < 8; s++)
        done = done && position[s] >= stream_end[s];
    end while (!done);
  endtask

  // ERROR is checked, then cleared one bit first to exercise RW1C.
  task automatic check_phase_end(input int phase);
    logic [31:0] expected;
    logic [31:0] lowest;
    bit          protocol;
    expected = phase_word(phase, 9);
    protocol = (phase_word(phase, 12) & FLAG_PROTOCOL) != 0;
    wait_idle();
    reg_expect(REG_ERROR, expected, 32'hFFFFFFFF);
    if (expected != 0) begin
      lowest = expected & -expected;
      reg_write(REG_ERROR, lowest);
      reg_expect(REG_ERROR, expected & ~lowest, 32'hFFFFFFFF);
      reg_write(REG_ERROR, 32'h0);
      reg_expect(REG_ERROR, expected & ~lowest, 32'hFFFFFFFF);
      reg_write(REG_ERROR, 32'hFFFFFFFF);
      reg_expect(REG_ERROR, 32'h0, 32'hFFFFFFFF);
    end
    reg_expect(REG_PATCH_COUNT, patches_since_reset, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, {16'h0, patches_since_reset[7:0], 8'h1}, 32'h0000FF03);
    if (!protocol)
      reg_expect(REG_SPILL_COUNT, spills_since_reset, 32'hFFFFFFFF);
    if ((phase_word(phase, 12) & FLAG_RATE) != 0)
      for (int s = 0; s < 8; s++)
        if (starts[s] != 0)
          $display("phase %0d: stream %0d held not ready for %0d cycles over %0d patch starts", phase, s, stalls[s], starts[s]);
    if ((phase_word(phase, 12) & FLAG_LATENCY) != 0) begin
      $display("phase %0d: latency checked on %0d patches, longest %0d cycles, bound %0d", phase, latency_checked,
               latency_max, latency_bound);
      if (latency_checked != phase_word(phase, 14))
        fail($sformatf("latency conditions held for %0d of %0d timed patches", latency_checked, phase_word(phase, 14)));
    end
  endtask

  task automatic run_phase(input int phase);
    abort_steps = 1'b0;
    load_phase(phase);
    run_steps(phase);
    wait_phase(phase);
    check_phase_end(phase);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // Drops the chosen resets at a random point of a clk cycle, holds them for
  // their minimum length and loads next_phase while rst_n is low, so that the
  // phase's first vertices are offered in the first cycle after the reset.
  task automatic pulse(input bit core, input bit port, input int next_phase);
    real low_ns;
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * random_below(1000) / 1000.0));
    if (core) begin
      rst_n        = 1'b0;
      core_fall_ns = $realtime;
      reset_pulses++;
    end
    if (port) begin
      reg_rst_n    = 1'b0;
      port_fall_ns = $realtime;
    end
    #(period_ns * 0.04);
    if (core && (vin_ready !== 8'h00 || cap_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
      fail("ports still active after rst_n fell");
    if (core) begin
      abort_steps     = 1'b1;
      spill_base      = '0;
      spill_base_pending = 1'b0;
      bist_watch      = 1'b0;
      request_phase(next_phase);
    end
    low_ns = core ? (24.0 * period_ns > 4 * REG_PERIOD ? 24.0 * period_ns : 4 * REG_PERIOD)
                  : (4.0 * period_ns > 4 * REG_PERIOD ? 4.0 * period_ns : 4 * REG_PERIOD);
    #(low_ns - period_ns * 0.04 + 0.001);
    if (core) begin
      rst_n        = 1'b1;
      core_rise_ns = $realtime;
    end
    if (port) begin
      reg_rst_n    = 1'b1;
      port_rise_ns = $realtime;
    end
  endtask

  // An access in the first cycle after a reset, then a plain one. Only a core
  // reset lets the first complete with cfg_err.
  task automatic access_after_reset(input bit core, input bit at_once);
    logic [31:0] read_data;
    bit          error;
    bit          acked;
    int          cycles;
    real         request_ns;
    real         ack_ns;
    keep_request = 1'b0;
    access(1'b0, REG_ID, 0, at_once, read_data, error, acked, cycles, request_ns, ack_ns);
    if (!acked)
      fail("access in the first cycle after a reset got no cfg_ack");
    if (error && !core)
      fail("access in the first cycle after reg_rst_n failed");
    if (!error && read_data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after a reset", read_data));
    if (cycles > REG_LIMIT + 4)
      fail($sformatf("access after a reset took %0d reg_clk cycles", cycles));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
  endtask

  task automatic power_on();
    reg_rst_n = 1'b0;
    rst_n     = 1'b0;
    repeat (40) @(posedge clk);
    repeat (4) @(posedge reg_clk);
    #(period_ns * 0.3);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    core_rise_ns = $realtime;
    port_rise_ns = $realtime;
    repeat (2) @(posedge clk);
    started = 1'b1;
    repeat (8) @(posedge reg_clk);
  endtask

  // ====================================================================
  // Register test
  // ====================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  address;
    logic [7:0]  unmapped [8];

    // Reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
    reg_expect(REG_SPILL_BASE, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_LOW_WATER, 32'h8, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFFFFFF);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_BIST, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_PATCH_COUNT, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_SPILL_COUNT, 32'h0, 32'hFFFFFFFF);

    // Read-write fields
    reg_write(REG_SPILL_BASE, 32'hFFFFFFFF);
    reg_expect(REG_SPILL_BASE, 32'hFFFFC000, 32'hFFFFFFFF);
    value = random_word();
    reg_write(REG_SPILL_BASE, value);
    reg_expect(REG_SPILL_BASE, value & 32'hFFFFC000, 32'hFFFFFFFF);
    reg_write(REG_SPILL_BASE, 32'h0);
    reg_expect(REG_SPILL_BASE, 32'h0, 32'hFFFFFFFF);
    reg_write(REG_LOW_WATER, 32'hFFFFFFFF);
    reg_expect(REG_LOW_WATER, 32'h7F, 32'hFFFFFFFF);
    reg_write(REG_LOW_WATER, 32'h55);
    reg_expect(REG_LOW_WATER, 32'h55, 32'hFFFFFFFF);
    reg_write(REG_LOW_WATER, 32'h8);
    reg_expect(REG_LOW_WATER, 32'h8, 32'hFFFFFFFF);
    reg_write(REG_ERROR, 32'hFFFFFFFF);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFFFFFF);
    reg_write(REG_BIST, 32'h0);
    reg_expect(REG_BIST, 32'h0, 32'hFFFFFFFF);

    // Requests held for a few cycles after the acknowledge
    for (linger = 1; linger <= 3; linger++) begin
      reg_write(REG_LOW_WATER, 32'(linger));
      reg_expect(REG_LOW_WATER, 32'(linger), 32'hFFFFFFFF);
      reg_refused(1'b1, REG_ID, 32'h0);
    end
    linger = 0;
    reg_write(REG_LOW_WATER, 32'h8);

    // Read-only registers refuse writes and keep their values
    reg_refused(1'b1, REG_ID, random_word());
    reg_refused(1'b1, REG_STATUS, 32'hFFFFFFFF);
    reg_refused(1'b1, REG_PATCH_COUNT, random_word());
    reg_refused(1'b1, REG_SPILL_COUNT, random_word());
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFFFFFF);
    reg_expect(REG_PATCH_COUNT, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_SPILL_COUNT, 32'h0, 32'hFFFFFFFF);

    // Unmapped addresses
    unmapped = '{8'h08, 8'h09, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF, 8'h00};
    unmapped[7] = 8'h08 + 8'(random_below(248));
    foreach (unmapped[i]) begin
      reg_refused(1'b0, unmapped[i], 0);
      reg_refused(1'b1, unmapped[i], random_word());
    end
    reg_expect(REG_LOW_WATER, 32'h8, 32'hFFFFFFFF);
    reg_expect(REG_SPILL_BASE, 32'h0, 32'hFFFFFFFF);

    // Accesses while the core is in reset and right after it
    fork
      pulse(1'b1, 1'b0, -1);
      begin
        #(2.0 * period_ns);
        wait (rst_n == 1'b0);
        reg_refused(1'b0, REG_ID, 0);
      end
    join
    access_after_reset(1'b1, 1'b0);
    pulse(1'b1, 1'b0, -1);
    access_after_reset(1'b1, 1'b1);
    reg_write(REG_LOW_WATER, 32'h8);

    for (int phase = 0; phase < phase_count; phase++)
      run_phase(phase);
  endtask

  // ====================================================================
  // Reset test
  // ====================================================================

  // One access with one kind of reset dropped delay_ns after its request.
  // kind 0 is rst_n, 1 is reg_rst_n, 2 is both.
  task automatic sweep_one(input int kind, input int offset, input real delay_ns);
    bit          core;
    bit          port;
    bit          write;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    bit          acked;
    int          cycles;
    real         request_ns;
    real         ack_ns;
    bit          must_fail;
    bit          may_fail;

    core  = kind != 1;
    port  = kind != 0;
    write = offset % 2 == 0;
    value = 32'(1 + random_below(100));
    reg_read(REG_LOW_WATER, old_value);
    keep_request = port && offset % 3 == 0;

    fork
      access(write, write ? REG_LOW_WATER : REG_ID, value, 1'b0, read_data, error, acked, cycles, request_ns, ack_ns);
      begin
        wait (cfg_req === 1'b1);
        #(delay_ns);
        pulse(core, port, -1);
      end
    join

    // A request held through reg_rst_n starts again once the front end is out of reset.
    if (keep_request && port && port_fall_ns <= ack_ns)
      request_ns = port_rise_ns + 3 * REG_PERIOD;
    keep_request = 1'b0;
    if (acked) begin
      must_fail = core && core_fall_ns <= ack_ns - 3 * REG_PERIOD && core_rise_ns >= request_ns;
      may_fail  = core && core_fall_ns <= ack_ns && core_rise_ns >= request_ns - 4 * REG_PERIOD;
      if (must_fail && !error)
        fail($sformatf("access overlapping rst_n completed without cfg_err (kind %0d, offset %0d)", kind, offset));
      if (error && !may_fail)
        fail($sformatf("access failed with no core reset in flight (kind %0d, offset %0d)", kind, offset));
      if (!error && !write && read_data !== ID_VALUE)
        fail($sformatf("ID reads %h without cfg_err around a reset (kind %0d, offset %0d, request %0.1f ns, rst_n low %0.1f to %0.1f ns, ack %0.1f ns)",
                       read_data, kind, offset, request_ns, core_fall_ns, core_rise_ns, ack_ns));
    end else if (!port) begin
      fail("access ended without cfg_ack and no reg_rst_n");
    end

    access_after_reset(core, 1'b0);
    reg_read(REG_LOW_WATER, new_value);
    if (core) begin
      if (new_value != 8 && !(write && acked && !error && new_value == value))
        fail($sformatf("LOW_WATER reads %0d after a core reset, write of %0d (kind %0d, offset %0d)",
                       new_value, value, kind, offset));
    end else if (write && acked && !error) begin
      if (new_value != value)
        fail($sformatf("LOW_WATER reads %0d after a completed write of %0d", new_value, value));
    end else if (write && new_value != value && new_value != old_value) begin
      fail($sformatf("LOW_WATER reads %0d, neither %0d nor %0d", new_value, old_value, value));
    end else if (!write && new_value != old_value) begin
      fail($sformatf("LOW_WATER changed from %0d to %0d by a read", old_value, new_value));
    end
    reg_write(REG_LOW_WATER, 32'h8);
  endtask

  task automatic wait_reads(input int count, input int limit);
    for (int waited = 0; waited < limit && queue_count < count; waited++)
      @(posedge clk);
  endtask

  task automatic test_resets();
    // Core reset with refill reads outstanding and a register access in flight
    abort_steps = 1'b0;
    load_phase(0);
    steps_in_background(0);
    wait_beat(phase_word(0, 8) + 40);
    wait_reads(4, 20000);
    if (queue_count < 4)
      fail($sformatf("only %0d reads outstanding before the core reset", queue_count));
    fork
      begin
        @(posedge reg_clk);
        pulse(1'b1, 1'b0, 1);
      end
      reg_refused(1'b0, REG_SPILL_COUNT, 0);
    join
    wait (!steps_busy);
    abort_steps = 1'b0;
    access_after_reset(1'b1, 1'b0);
    reg_expect(REG_SPILL_BASE, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_LOW_WATER, 32'h8, 32'hFFFFFFFF);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFFFFFF);
    run_steps(1);
    wait_phase(1);
    check_phase_end(1);

    // Register port reset with an access in flight, the core carries on
    load_phase(2);
    run_steps(2);
    wait_beat(phase_word(2, 8) + (phase_word(3, 8) - phase_word(2, 8)) / 3);
    fork
      loose_access(REG_PATCH_COUNT);
      begin
        wait (cfg_req === 1'b1);
        #(3 * REG_PERIOD);
        pulse(1'b0, 1'b1, -1);
        access_after_reset(1'b0, 1'b1);
      end
    join
    wait_phase(2);
    check_phase_end(2);

    // Both resets in mid-traffic, an access in the first cycle after
    load_phase(3);
    steps_in_background(3);
    wait_beat(phase_word(3, 8) + (phase_word(4, 8) - phase_word(3, 8)) / 2);
    pulse(1'b1, 1'b1, 4);
    access_after_reset(1'b1, 1'b1);
    wait (!steps_busy);
    abort_steps = 1'b0;
    run_steps(4);
    wait_phase(4);
    check_phase_end(4);

    // Each reset swept over the reg_clk cycles of one access, then rst_n by clk cycles
    request_phase(-1);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 14; offset++)
        sweep_one(kind, offset, offset * REG_PERIOD);
    for (int offset = 0; offset < 76; offset++)
      sweep_one(0, offset, offset * period_ns + random_below(5000) / 1000.0);

    // Each reset alone with an access in the first cycle after it
    pulse(1'b0, 1'b1, -1);
    access_after_reset(1'b0, 1'b1);
    pulse(1'b1, 1'b0, 5);
    access_after_reset(1'b1, 1'b1);
    run_steps(5);
    wait_phase(5);
    check_phase_end(5);
  endtask

  // An access whose outcome a register port reset makes open
  task automatic loose_access(input logic [7:0] address);
    logic [31:0] read_data;
    bit          error;
    bit          acked;
    int          cycles;
    real         request_ns;
    real         ack_ns;
    access(1'b0, address, 0, 1'b0, read_data, error, acked, cycles, request_ns, ack_ns);
    if (acked && error)
      fail($sformatf("read of register %h failed across a register port reset", address));
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin : clock_core
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps   = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin : clock_register
    wait (reg_offset_ns > 0.0);
    #(reg_offset_ns);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin : main
    string folder;

    for (int s = 0; s < 8; s++) begin
      vin_data[s]   = '0;
      position[s]   = 0;
      stream_end[s] = 0;
      offering[s]   = 1'b0;
      armed[s]      = 1'b0;
      gate_now[s]   = 0;
      gate_wait[s]  = 0;
      delay_left[s] = 0;
    end
    for (int index = 0; index < 8 * DEPTH; index++)
      accept_cycle[index] = 0;
    for (int line = 0; line < LINES; line++)
      line_written[line] = 1'b0;
    for (int slot = 0; slot < 128; slot++) begin
      slot_live[slot] = 1'b0;
      slot_last[slot] = 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_spilled[tag] = 1'b0;
      tag_left[tag]    = 1'b0;
      tag_written[tag] = 1'b0;
      tag_slice[tag]   = 2'd0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_spilling[slice]  = 1'b0;
      slice_spill_tag[slice] = 8'd0;
      scan_floor[slice]      = 0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      open_cycle[tag]   = 0;
      close_cycle[tag]  = 0;
      begin_cycle[tag]  = 0;
      spill_cycle[tag]  = 0;
      vertex_count[tag] = 0;
    end
    for (int count = 0; count < LEAVES; count++)
      leave_cycle[count] = 0;
    for (int s = 0; s < 8; s++) begin
      stalls[s] = 0;
      starts[s] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state  = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    reg_offset_ns = 0.1 + random_below(4800) / 1000.0;

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "beats.hex"}, beat_table);
    $readmemh({folder, "gates.hex"}, gate_table);
    $readmemh({folder, "steps.hex"}, step_table);
    $readmemh({folder, "phases.hex"}, phase_table);
    phase_count  = int'(phase_table[0]);
    cycle_budget = int'(phase_table[1]);
    gap_lead     = int'(phase_table[2]);
    if (phase_count <= 0 || phase_count > 20)
      fail($sformatf("no case data in %s", folder));
    if (gap_lead == 0)
      fail($sformatf("no gap lead in %s", folder));
    $display("run %s, seed %0d, %0d phases, clk %0.3f ns", test_name, seed, phase_count, period_ns);

    power_on();

    case (test_name)
      "registers": test_registers();
      "resets":    test_resets();
      default:
        for (int phase = 0; phase < phase_count; phase++)
          run_phase(phase);
    endcase

    if (test_name == "workload" && !failed) begin
      if (drain_measured == 0 || drain_refilled == 0)
        fail($sformatf("%0d 64-vertex patches timed, %0d of them refilled", drain_measured, drain_refilled));
    end
    if (test_name == "workload" && !failed) begin
      $display("64-vertex patches timed %0d (%0d refilled), gaps timed %0d, spilled patches %0d, refill reads %0d",
               drain_measured, drain_refilled, gap_measured, spills_since_reset, refill_reads);
      $display("FIGURE patch_drain_cycles %0d", drain_max);
      $display("FIGURE patch_gap_cycles %0d", gap_max);
      $display("FIGURE cycles %0d", cycle);
    end
    $display("%0d patches out, %0d refilled with 64 vertices, %0d refilled with over 128, %0d lines read back",
             patches_total, refilled_64, refilled_large, refill_reads);
    if (test_name == "bist")
      $display("BIST races: %0d started with the vertex held off, %0d refused", bist_runs, bist_refusals);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
