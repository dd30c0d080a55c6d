  // ====================================================================
  // Victim oracle (simulation only, inserted by tests/oracle/victim_oracle.sh)
  // ====================================================================

  integer oracle_slot;
  integer oracle_requests = 0;
  integer oracle_misses = 0;
  reg [2:0] oracle_state;
  reg [7:0] oracle_tag;
  reg [7:0] oracle_age;
  reg [7:0] oracle_best;
  reg [7:0] oracle_expected;
  reg       oracle_found;
  reg       oracle_head_open;

  // At every SPILL_REQ sent, the victim the four rules name from the slot
  // table and the slice's head tag in that cycle. A slot shows OPEN a
  // cycle before its tag is written, so its fill register gives the tag.
  always @(posedge clk) begin
    if (!clear && request_sent) begin
      oracle_requests = oracle_requests + 1;
      oracle_found = 1'b0;
      oracle_head_open = 1'b0;
      oracle_best = 8'd0;
      oracle_expected = 8'd0;
      for (oracle_slot = 0; oracle_slot < RESIDENT_PATCHES; oracle_slot = oracle_slot + 1) begin
        oracle_state = u_slots.states[oracle_slot*3 +: 3];
        oracle_tag = u_slots.tags[oracle_slot*8 +: 8];
        if (u_slots.fill0_valid && u_slots.fill0_slot == oracle_slot)
          oracle_tag = u_slots.fill0_tag;
        if (u_slots.fill1_valid && u_slots.fill1_slot == oracle_slot)
          oracle_tag = u_slots.fill1_tag;
        oracle_age = oracle_tag - head_tag_reg;
        if (oracle_state == 3'd1 && oracle_age == 8'd0)
          oracle_head_open = 1'b1;
        if (oracle_state == 3'd1 && oracle_age != 8'd0 && (!oracle_found || oracle_age < oracle_best)) begin
          oracle_found = 1'b1;
          oracle_best = oracle_age;
          oracle_expected = oracle_tag;
        end
      end
      if (!oracle_found) begin
        for (oracle_slot = 0; oracle_slot < RESIDENT_PATCHES; oracle_slot = oracle_slot + 1) begin
          oracle_state = u_slots.states[oracle_slot*3 +: 3];
          oracle_tag = u_slots.tags[oracle_slot*8 +: 8];
          oracle_age = oracle_tag - head_tag_reg;
          if (oracle_state == 3'd3 && oracle_age != 8'd0 && (!oracle_found || oracle_age > oracle_best)) begin
            oracle_found = 1'b1;
            oracle_best = oracle_age;
            oracle_expected = oracle_tag;
          end
        end
      end
      if (u_spill.refused_full && head_wait_reg)
        oracle_expected = head_tag_reg;
      else if (!oracle_found && oracle_head_open)
        oracle_expected = head_tag_reg;
      if (request_tag != oracle_expected || (!oracle_found && !oracle_head_open && !(u_spill.refused_full && head_wait_reg))) begin
        oracle_misses = oracle_misses + 1;
        $display("ORACLE MISS %m at %0t: tag %0d requested, rules name %0d (head %0d)", $time, request_tag, oracle_expected, head_tag_reg);
      end
    end
  end

  final $display("ORACLE SUMMARY %m requests %0d misses %0d", oracle_requests, oracle_misses);
