// ======================================================================
// sor_refill.v : refill engine and the two refill buffers
// ======================================================================

module sor_refill (
  input          clk,
  input          clear,
  input          active,
  input          scan_enable,

  input          head_valid,
  input          head_spilled,
  input  [6:0]   head_index,
  input          next_valid,
  input          next_spilled,
  input  [6:0]   next_index,
  output         head_ready,
  output         head_large,
  output         head_buffer,
  output [7:0]   head_count,

  output         lookup_valid,
  output [6:0]   lookup_index,
  input          lookup_ready,
  input          lookup_data_valid,
  input  [24:0]  lookup_base,
  input  [8:0]   lookup_count,

  output         read_valid,
  output [31:0]  read_address,
  input          read_take,
  input          response_valid,
  input  [255:0] response_data,

  input          drain_valid,
  input          drain_buffer,
  input  [5:0]   drain_line,
  input          drain_free,
  output [255:0] drain_data,

  output         idle,

  input  [1:0]   bist_enable,
  input  [1:0]   bist_write_enable,
  input  [5:0]   bist_address,
  input  [255:0] bist_write_data,
  output [255:0] read_data_a,
  output [255:0] read_data_b
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL    = 2'd2;

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] LOOKUP    = 3'd1;
  localparam [2:0] WAIT_DATA = 3'd2;
  localparam [2:0] ALLOCATE  = 3'd3;
  localparam [2:0] ISSUE     = 3'd4;

  // Buffer records, A in [0] and B in [1]
  reg  [3:0]   state;
  reg  [13:0]  index;
  reg  [15:0]  total;
  reg  [1:0]   split;

  reg  [2:0]   engine;
  reg  [6:0]   job_index;
  reg  [24:0]  job_base;
  reg  [8:0]   job_count;
  reg          job_large;
  reg          job_part;
  reg  [7:0]   job_line;
  reg  [7:0]   job_end;

  reg  [1:0]   fill_count;
  reg          fill0_buffer;
  reg  [5:0]   fill0_end;
  reg          fill1_buffer;
  reg  [5:0]   fill1_end;
  reg  [5:0]   fill_line;

  reg          drain2_valid;
  reg          drain2_buffer;
  reg  [5:0]   drain2_line;
  reg          drain2_free;
  reg          drain3_valid;
  reg          drain3_buffer;
  reg  [5:0]   drain3_line;
  reg          drain3_free;
  reg          drain4_valid;
  reg          drain4_buffer;
  reg  [255:0] drain_hold;

  wire [1:0]   buffer_free;
  wire         head_held;
  wire         next_held;
  wire         head_pick;
  wire         next_pick;
  wire [7:0]   lookup_lines;
  wire         target;
  wire         target_free;
  wire         job_issue_end;
  wire         fill_end;
  wire [7:0]   job_lines;
  wire [5:0]   start_end;
  wire [1:0]   fill_start;
  wire [1:0]   fill_finish;
  wire [1:0]   drain_release;
  wire [1:0]   ram_enable;
  wire [1:0]   ram_write;
  wire [5:0]   ram_address_a;
  wire [5:0]   ram_address_b;
  wire [255:0] ram_read_a;
  wire [255:0] ram_read_b;
  wire         drain_clk;

  // ====================================================================
  // Candidate patches
  // ====================================================================

  assign buffer_free[0] = state[1:0] == FREE;
  assign buffer_free[1] = state[3:2] == FREE;

  assign head_held = (~buffer_free[0] & (index[6:0] == head_index)) | (~buffer_free[1] & (index[13:7] == head_index));
  assign next_held = (~buffer_free[0] & (index[6:0] == next_index)) | (~buffer_free[1] & (index[13:7] == next_index));

  // Buffers are taken in patch order, head first
  assign head_pick = head_valid & head_spilled & ~head_held;
  assign next_pick = ~head_pick & next_valid & next_spilled & ~next_held & (~head_spilled | head_held);

  // ====================================================================
  // Engine
  // ====================================================================

  // A patch over 64 lines fills A with lines 0 to 63 and B with the
  // rest. A smaller one takes B when it is free, which leaves A to a
  // split patch behind it.
  assign lookup_lines = lookup_count[8:1] + {7'd0, lookup_count[0]};
  assign target = job_large ? job_part : ~buffer_free[1] ? 1'b0 : 1'b1;
  assign target_free = buffer_free[target];
  assign job_lines = job_count[8:1] + {7'd0, job_count[0]};
  assign start_end = (job_large & ~job_part) ? 6'd63 : job_lines[5:0] - 6'd1;
  assign job_issue_end = read_take & ((job_line + 8'd1) == job_end);

  always @(posedge clk) begin
    if (clear) begin
      engine <= IDLE;
    end else begin
      case (engine)
        IDLE: begin
          if (active & (head_pick | next_pick))
            engine <= LOOKUP;
        end
        LOOKUP: begin
          if (lookup_ready)
            engine <= WAIT_DATA;
        end
        WAIT_DATA: begin
          if (lookup_data_valid)
            engine <= ALLOCATE;
        end
        ALLOCATE: begin
          if (target_free & (fill_count != 2'd2))
            engine <= ISSUE;
        end
        default: begin
          if (job_issue_end)
            engine <= (job_large & ~job_part) ? ALLOCATE : IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (engine == IDLE)
      job_index <= head_pick ? head_index : next_index;
    if (lookup_data_valid & (engine == WAIT_DATA)) begin
      job_base <= lookup_base;
      job_count <= lookup_count;
      job_large <= lookup_lines > 8'd64;
      job_part <= 1'b0;
    end
    if ((engine == ALLOCATE) & target_free & (fill_count != 2'd2)) begin
      job_line <= {1'b0, job_part, 6'd0};
      job_end <= (job_large & ~job_part) ? 8'd64 : job_lines;
    end
    if ((engine == ISSUE) & read_take) begin
      job_line <= job_line + 8'd1;
      if (job_issue_end)
        job_part <= 1'b1;
    end
  end

  assign lookup_valid = engine == LOOKUP;
  assign lookup_index = job_index;
  assign read_valid = engine == ISSUE;
  assign read_address = {job_base, job_line[6:0]};

  // ====================================================================
  // Buffer records
  // ====================================================================

  assign fill_start[0] = (engine == ALLOCATE) & target_free & (fill_count != 2'd2) & ~target;
  assign fill_start[1] = (engine == ALLOCATE) & target_free & (fill_count != 2'd2) & target;
  assign fill_end = response_valid & (fill_line == fill0_end);
  assign fill_finish[0] = fill_end & ~fill0_buffer;
  assign fill_finish[1] = fill_end & fill0_buffer;
  assign drain_release[0] = drain3_valid & drain3_free & ~drain3_buffer;
  assign drain_release[1] = drain3_valid & drain3_free & drain3_buffer;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_record
      always @(posedge clk) begin
        if (clear)
          state[2*b+1:2*b] <= FREE;
        else if (fill_start[b])
          state[2*b+1:2*b] <= FILLING;
        else if (fill_finish[b])
          state[2*b+1:2*b] <= FULL;
        else if (drain_release[b])
          state[2*b+1:2*b] <= FREE;
      end

      always @(posedge clk) begin
        if (fill_start[b]) begin
          index[7*b+6:7*b] <= job_index;
          total[8*b+7:8*b] <= job_count[7:0];
          split[b] <= job_large;
        end
      end
    end
  endgenerate

  // Whole in its buffer, or in both for a split patch
  assign head_large = split[0] & (index[6:0] == head_index) & (state[1:0] == FULL);
  assign head_buffer = ~((state[1:0] == FULL) & (index[6:0] == head_index) & ~split[0]);
  assign head_ready = head_large ? ((state[3:2] == FULL) & (index[13:7] == head_index) & split[1]) :
                      (((state[1:0] == FULL) & (index[6:0] == head_index)) | ((state[3:2] == FULL) & (index[13:7] == head_index) & ~split[1]));
  assign head_count = head_buffer ? total[15:8] : total[7:0];

  // ====================================================================
  // Fill from memory responses
  // ====================================================================

  // Responses return in request order, so fills complete in the order
  // they were started
  always @(posedge clk) begin
    if (clear) begin
      fill_count <= 2'd0;
      fill_line <= 6'd0;
    end else begin
      fill_count <= fill_count + {1'b0, fill_start != 2'b00} - {1'b0, fill_end};
      if (fill_end)
        fill_line <= 6'd0;
      else if (response_valid)
        fill_line <= fill_line + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (fill_end) begin
      fill0_buffer <= fill1_buffer;
      fill0_end <= fill1_end;
    end
    if ((fill_start != 2'b00) & ((fill_count == 2'd0) | fill_end)) begin
      fill0_buffer <= target;
      fill0_end <= start_end;
    end
    if ((fill_start != 2'b00) & (fill_count == 2'd1) & ~fill_end) begin
      fill1_buffer <= target;
      fill1_end <= start_end;
    end
  end

  // ====================================================================
  // Drain reads
  // ====================================================================

  // Two more stages align the buffer read with a slice pop of the same
  // cycle, so both reach the merge together
  always @(posedge clk) begin
    if (clear) begin
      drain2_valid <= 1'b0;
      drain3_valid <= 1'b0;
      drain4_valid <= 1'b0;
    end else begin
      drain2_valid <= drain_valid;
      drain3_valid <= drain2_valid;
      drain4_valid <= drain3_valid;
    end
  end

  always @(posedge clk) begin
    drain2_buffer <= drain_buffer;
    drain2_line <= drain_line;
    drain2_free <= drain_free;
    drain3_buffer <= drain2_buffer;
    drain3_line <= drain2_line;
    drain3_free <= drain2_free;
    drain4_buffer <= drain3_buffer;
  end

  assign ram_enable[0] = (drain3_valid & ~drain3_buffer) | (response_valid & ~fill0_buffer);
  assign ram_enable[1] = (drain3_valid & drain3_buffer) | (response_valid & fill0_buffer);
  assign ram_write[0] = response_valid & ~fill0_buffer;
  assign ram_write[1] = response_valid & fill0_buffer;
  assign ram_address_a = ram_write[0] ? fill_line : drain3_line;
  assign ram_address_b = ram_write[1] ? fill_line : drain3_line;

  sor_sram_64x256 u_refill_a (
    .clk               (clk),
    .enable            (ram_enable[0]),
    .write_enable      (ram_write[0]),
    .address           (ram_address_a),
    .write_data        (response_data),
    .read_data         (ram_read_a),
    .bist_enable       (bist_enable[0]),
    .bist_write_enable (bist_write_enable[0]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sor_sram_64x256 u_refill_b (
    .clk               (clk),
    .enable            (ram_enable[1]),
    .write_enable      (ram_write[1]),
    .address           (ram_address_b),
    .write_data        (response_data),
    .read_data         (ram_read_b),
    .bist_enable       (bist_enable[1]),
    .bist_write_enable (bist_write_enable[1]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  assign read_data_a = ram_read_a;
  assign read_data_b = ram_read_b;

  sor_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain4_valid | clear),
    .test_enable (scan_enable),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk)
    drain_hold <= (ram_read_b & {256{drain4_buffer}}) | (ram_read_a & {256{~drain4_buffer}});

  assign drain_data = drain_hold;

  assign idle = (engine == IDLE) & (state == 4'd0) & (fill_count == 2'd0) & ~drain2_valid & ~drain3_valid & ~drain4_valid;

endmodule
