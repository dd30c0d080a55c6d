// ======================================================================
// sor_output_merge.v : beat merge, output queue and capture port
// ======================================================================

module sor_output_merge (
  input           clk,
  input           clear,
  input           port_enable,
  input           scan_enable,

  input  [3:0]    drain_valid,
  input  [1023:0] drain_data,
  input  [255:0]  refill_data,

  input           beat_valid,
  input  [4:0]    beat_source,
  input           beat_keep_high,
  input           beat_last,
  input           beat_spilled,
  input  [6:0]    beat_index,

  output          cap_valid,
  input           cap_ready,
  output [255:0]  cap_data,
  output [1:0]    cap_keep,

  output          beat_leave,
  output          patch_leave,
  output          release_valid,
  output          release_spilled,
  output [6:0]    release_index,
  output          capture_full
);

  localparam DEPTH = 6;

  // Beat record beside the data: [1:0] keep, [2] last, [3] spilled,
  // [10:4] spill index. Keep bit 0 is always set, so the delay line and
  // the queue entries store bits [10:1] only

  reg  [3:0]    receive_valid;
  reg  [1023:0] receive_data;
  reg  [3:0]    delay_valid;
  reg  [19:0]   delay_source;
  reg  [39:0]   delay_record;

  reg  [5:0]    write_pointer;
  reg  [5:0]    read_pointer;
  reg  [2:0]    fifo_count;
  reg  [255:0]  capture_next;
  reg  [10:0]   capture_record_next;
  integer       i;

  reg           capture_valid;
  reg  [255:0]  capture_data;
  reg  [10:0]   capture_record;
  reg           release_reg;
  reg           release_spilled_reg;
  reg  [6:0]    release_index_reg;

  wire [3:0]    receive_clk;
  wire [4:0]    source;
  wire          merge_valid;
  wire [255:0]  merge_data;
  wire [10:0]   merge_record;
  wire          transfer;
  wire          capture_load;
  wire          from_fifo;
  wire          fifo_filled;
  wire          to_fifo;
  wire          capture_clk;
  wire [1535:0] fifo_data;
  wire [65:0]   fifo_record;

  // ====================================================================
  // Drain receive registers
  // ====================================================================

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_receive
      sor_clock_gate u_gate (
        .clk         (clk),
        .enable      (drain_valid[k] | clear),
        .test_enable (scan_enable),
        .gated_clk   (receive_clk[k])
      );

      always @(posedge receive_clk[k])
        receive_data[256*k+255:256*k] <= drain_data[256*k+255:256*k];
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      receive_valid <= 4'd0;
    else
      receive_valid <= drain_valid;
  end

  // ====================================================================
  // Beat records, delayed to meet their data
  // ====================================================================

  // A slice returns a beat four edges after the pop register, and the
  // refill path is padded to the same length
  always @(posedge clk) begin
    if (clear)
      delay_valid <= 4'd0;
    else
      delay_valid <= {delay_valid[2:0], beat_valid};
  end

  always @(posedge clk) begin
    delay_source <= {delay_source[14:0], beat_source};
    delay_record <= {delay_record[29:0], beat_index, beat_spilled, beat_last, beat_keep_high};
  end

  assign merge_valid = delay_valid[3];
  assign source = delay_source[19:15];
  assign merge_record = {delay_record[39:30], 1'b1};

  assign merge_data = ({256{source[0]}} & receive_data[255:0]) |
                      ({256{source[1]}} & receive_data[511:256]) |
                      ({256{source[2]}} & receive_data[767:512]) |
                      ({256{source[3]}} & receive_data[1023:768]) |
                      ({256{source[4]}} & refill_data);

  // A slice answers every pop after a fixed latency
  always @(posedge clk) begin
    if (!clear && merge_valid)
      assert ((source[3:0] & ~receive_valid) == 4'd0);
  end

  // ====================================================================
  // Output queue
  // ====================================================================

  // The head control issues at most seven beats that have not left, so
  // the capture register and six entries never overflow
  assign transfer = cap_valid & cap_ready;
  assign capture_load = ~capture_valid | transfer;
  assign from_fifo = capture_load & (fifo_count != 3'd0);
  assign to_fifo = merge_valid & ~(capture_load & (fifo_count == 3'd0));
  // One-hot pointers keep the wide selects to AND-OR gates
  always @(posedge clk) begin
    if (clear) begin
      write_pointer <= 6'b000001;
      read_pointer <= 6'b000001;
      fifo_count <= 3'd0;
    end else begin
      if (to_fifo)
        write_pointer <= {write_pointer[4:0], write_pointer[5]};
      if (from_fifo)
        read_pointer <= {read_pointer[4:0], read_pointer[5]};
      fifo_count <= fifo_count + {2'd0, to_fifo} - {2'd0, from_fifo};
    end
  end

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg  [255:0] data;
      reg  [9:0]   record;
      wire         entry_clk;

      sor_clock_gate u_gate (
        .clk         (clk),
        .enable      ((to_fifo & write_pointer[e]) | clear),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= merge_data;
        record <= merge_record[10:1];
      end

      assign fifo_data[256*e+255:256*e] = data;
      assign fifo_record[11*e+10:11*e] = {record, 1'b1};
    end
  endgenerate

  // The next capture word is chosen from registered state alone, so the
  // late cap_ready only reaches clock gate enables
  assign fifo_filled = fifo_count != 3'd0;

  always @(*) begin
    capture_next = merge_data & {256{~fifo_filled}};
    capture_record_next = merge_record & {11{~fifo_filled}};
    for (i = 0; i < DEPTH; i = i + 1) begin
      capture_next = capture_next | (fifo_data[256*i +: 256] & {256{fifo_filled & read_pointer[i]}});
      capture_record_next = capture_record_next | (fifo_record[11*i +: 11] & {11{fifo_filled & read_pointer[i]}});
    end
  end

  // ====================================================================
  // Capture register
  // ====================================================================

  always @(posedge clk) begin
    if (clear)
      capture_valid <= 1'b0;
    else if (capture_load)
      capture_valid <= from_fifo | merge_valid;
  end

  sor_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((capture_load & (from_fifo | merge_valid)) | clear),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_data <= capture_next;
    if (clear)
      capture_record <= 11'd0;
    else
      capture_record <= capture_record_next;
  end

  // The reset synchronizer cuts the handshake as soon as rst_n falls
  assign cap_valid = capture_valid & port_enable;
  assign cap_data = capture_data;
  assign cap_keep = capture_record[1:0];

  // ====================================================================
  // Patch release
  // ====================================================================

  always @(posedge clk) begin
    if (clear)
      release_reg <= 1'b0;
    else
      release_reg <= transfer & capture_record[2];
  end

  always @(posedge clk) begin
    if (transfer & capture_record[2]) begin
      release_spilled_reg <= capture_record[3];
      release_index_reg <= capture_record[10:4];
    end
  end

  assign beat_leave = transfer;
  assign patch_leave = transfer & capture_record[2];
  assign release_valid = release_reg;
  assign release_spilled = release_spilled_reg;
  assign release_index = release_index_reg;
  assign capture_full = capture_valid;

endmodule
