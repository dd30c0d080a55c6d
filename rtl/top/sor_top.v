// ======================================================================
// sor_top.v : Sakai-SOR top with four slices and the spine
// ======================================================================

module sor_top (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          vin0_valid,
  output         vin0_ready,
  input  [127:0] vin0_data,

  input          vin1_valid,
  output         vin1_ready,
  input  [127:0] vin1_data,

  input          vin2_valid,
  output         vin2_ready,
  input  [127:0] vin2_data,

  input          vin3_valid,
  output         vin3_ready,
  input  [127:0] vin3_data,

  input          vin4_valid,
  output         vin4_ready,
  input  [127:0] vin4_data,

  input          vin5_valid,
  output         vin5_ready,
  input  [127:0] vin5_data,

  input          vin6_valid,
  output         vin6_ready,
  input  [127:0] vin6_data,

  input          vin7_valid,
  output         vin7_ready,
  input  [127:0] vin7_data,

  output         cap_valid,
  input          cap_ready,
  output [255:0] cap_data,
  output [1:0]   cap_keep,

  output         mem_req_valid,
  input          mem_req_ready,
  output         mem_req_write,
  output [31:0]  mem_req_addr,
  output [255:0] mem_req_data,
  input          mem_rsp_valid,
  output         mem_rsp_ready,
  input  [255:0] mem_rsp_data,

  input          cfg_req,
  input          cfg_write,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output         cfg_err,
  output [31:0]  cfg_rdata,

  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [48:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [48:0]  scan_out
);

  wire          core_reset_n;
  wire          reg_reset_n;
  wire          core_clear;
  wire          clear;
  wire          active;

  wire [3:0]    drain_pop;
  wire [3:0]    drain_first;
  wire [3:0]    drain_last;
  wire [23:0]   drain_slot;
  wire [3:0]    drain_valid;
  wire [1023:0] drain_data;
  wire [3:0]    evt_valid;
  wire [3:0]    evt_op;
  wire [31:0]   evt_tag;
  wire [23:0]   evt_slot;
  wire [35:0]   evt_count;
  wire [3:0]    evt_complete;
  wire [3:0]    evt_credit;
  wire [3:0]    cmd_valid;
  wire [7:0]    cmd_op;
  wire [31:0]   cmd_tag;
  wire [23:0]   cmd_slot;
  wire [3:0]    spill_valid;
  wire [511:0]  spill_data;
  wire [3:0]    spill_last;
  wire [3:0]    spill_credit;
  wire [3:0]    bist_done;
  wire [15:0]   bist_fail;
  wire [3:0]    slice_idle;
  wire [7:0]    err_index;
  wire [7:0]    err_last;
  wire [7:0]    head_tag;
  wire [6:0]    low_water;
  wire          quiesce;
  wire          slice_bist_start;

  wire          event_valid;
  wire [1:0]    event_slice;
  wire [24:0]   event_payload;
  wire          event_ready;
  wire          events_empty;
  wire [3:0]    packer_idle;

  wire          spill_allocate;
  wire [7:0]    spill_free_count;
  wire          spill_index_valid;
  wire [6:0]    spill_index;
  wire          grant_valid;
  wire [1:0]    grant_slice;
  wire [7:0]    grant_tag;
  wire [6:0]    grant_index;
  wire          tag_in_use;
  wire [2:0]    desc_space;
  wire          desc_push;
  wire          desc_spilled;
  wire [1:0]    desc_owner;
  wire [5:0]    desc_slot;
  wire [7:0]    desc_count;
  wire [6:0]    desc_index;
  wire          walk_hit;
  wire          any_valid;
  wire          directory_empty;

  wire          head_valid;
  wire          head_spilled;
  wire [6:0]    head_index;
  wire          next_valid;
  wire          next_spilled;
  wire [6:0]    next_index;
  wire          refill_ready;
  wire          refill_large;
  wire          refill_buffer;
  wire [7:0]    refill_count;
  wire          drain_read_valid;
  wire          drain_read_buffer;
  wire [5:0]    drain_read_line;
  wire          drain_read_free;
  wire [255:0]  refill_data;
  wire          refill_idle;
  wire          beat_valid;
  wire [4:0]    beat_source;
  wire          beat_keep_high;
  wire          beat_last;
  wire          beat_spilled;
  wire [6:0]    beat_index;
  wire          beat_leave;
  wire          patch_leave;
  wire          head_idle;

  wire          release_valid;
  wire          release_spilled;
  wire [6:0]    release_index;
  wire          capture_full;

  wire          lookup_valid;
  wire [6:0]    lookup_index;
  wire          lookup_ready;
  wire          lookup_data_valid;
  wire [24:0]   lookup_base;
  wire [8:0]    lookup_count;
  wire          refill_read_valid;
  wire [31:0]   refill_read_address;
  wire          refill_read_take;
  wire          response_valid;
  wire [255:0]  response_data;

  wire [3:0]    line_valid;
  wire [3:0]    line_slot;
  wire [255:0]  line_address;
  wire [2047:0] line_data;
  wire [7:0]    line_last;
  wire [7:0]    line_single;
  wire [63:0]   line_tag;
  wire [3:0]    line_take;
  wire          done_valid;
  wire [31:7]   done_address;
  wire [7:0]    done_tag;
  wire [8:0]    done_count;
  wire          memory_idle;

  wire          cross_req;
  wire          cross_write;
  wire [7:0]    cross_addr;
  wire [31:0]   cross_wdata;
  wire          cross_ack;
  wire          cross_err;
  wire [31:0]   cross_rdata;
  wire [17:0]   spill_base;
  wire          bist_request;
  wire          bist_answer;
  wire          bist_refused;
  wire          bist_running;
  wire          bist_finished;
  wire          bist_pass;
  wire [19:0]   bist_fail_bits;
  wire          bist_init;
  wire [3:0]    bist_enable;
  wire [7:0]    bist_address;
  wire [3:0]    bist_write;
  wire          bist_value;
  wire [31:0]   patch_dir_data;
  wire [63:0]   spill_dir_data;
  wire [255:0]  refill_a_data;
  wire [255:0]  refill_b_data;

  reg  [3:0]    bist_done_link;
  reg  [15:0]   bist_fail_link;
  reg  [3:0]    slice_idle_link;
  reg  [7:0]    err_index_link;
  reg  [7:0]    err_last_link;
  reg  [7:0]    head_link;
  reg           core_idle;

  // ====================================================================
  // Resets
  // ====================================================================

  sor_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  sor_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (reg_reset_n)
  );

  // BIST ends by clearing the reorder state, but keeps the head tag,
  // the registers and the counters
  assign core_clear = ~core_reset_n;
  assign clear = core_clear | bist_init;
  assign active = ~bist_running;

  // ====================================================================
  // Slice 0
  // ====================================================================

  sor_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .vin0_valid   (vin0_valid),
    .vin0_ready   (vin0_ready),
    .vin0_data    (vin0_data),
    .vin1_valid   (vin1_valid),
    .vin1_ready   (vin1_ready),
    .vin1_data    (vin1_data),
    .head_tag     (head_link),
    .low_water    (low_water),
    .quiesce      (quiesce),
    .drain_pop    (drain_pop[0]),
    .drain_first  (drain_first[0]),
    .drain_last   (drain_last[0]),
    .drain_slot   (drain_slot[5:0]),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[255:0]),
    .evt_valid    (evt_valid[0]),
    .evt_op       (evt_op[0]),
    .evt_tag      (evt_tag[7:0]),
    .evt_slot     (evt_slot[5:0]),
    .evt_count    (evt_count[8:0]),
    .evt_complete (evt_complete[0]),
    .evt_credit   (evt_credit[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_op       (cmd_op[1:0]),
    .cmd_tag      (cmd_tag[7:0]),
    .cmd_slot     (cmd_slot[5:0]),
    .spill_valid  (spill_valid[0]),
    .spill_data   (spill_data[127:0]),
    .spill_last   (spill_last[0]),
    .spill_credit (spill_credit[0]),
    .bist_start   (slice_bist_start),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[3:0]),
    .slice_idle   (slice_idle[0]),
    .err_index    (err_index[1:0]),
    .err_last     (err_last[1:0])
  );

  // ====================================================================
  // Slice 1
  // ====================================================================

  sor_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .vin0_valid   (vin2_valid),
    .vin0_ready   (vin2_ready),
    .vin0_data    (vin2_data),
    .vin1_valid   (vin3_valid),
    .vin1_ready   (vin3_ready),
    .vin1_data    (vin3_data),
    .head_tag     (head_link),
    .low_water    (low_water),
    .quiesce      (quiesce),
    .drain_pop    (drain_pop[1]),
    .drain_first  (drain_first[1]),
    .drain_last   (drain_last[1]),
    .drain_slot   (drain_slot[11:6]),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[511:256]),
    .evt_valid    (evt_valid[1]),
    .evt_op       (evt_op[1]),
    .evt_tag      (evt_tag[15:8]),
    .evt_slot     (evt_slot[11:6]),
    .evt_count    (evt_count[17:9]),
    .evt_complete (evt_complete[1]),
    .evt_credit   (evt_credit[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_op       (cmd_op[3:2]),
    .cmd_tag      (cmd_tag[15:8]),
    .cmd_slot     (cmd_slot[11:6]),
    .spill_valid  (spill_valid[1]),
    .spill_data   (spill_data[255:128]),
    .spill_last   (spill_last[1]),
    .spill_credit (spill_credit[1]),
    .bist_start   (slice_bist_start),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[7:4]),
    .slice_idle   (slice_idle[1]),
    .err_index    (err_index[3:2]),
    .err_last     (err_last[3:2])
  );

  // ====================================================================
  // Slice 2
  // ====================================================================

  sor_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .vin0_valid   (vin4_valid),
    .vin0_ready   (vin4_ready),
    .vin0_data    (vin4_data),
    .vin1_valid   (vin5_valid),
    .vin1_ready   (vin5_ready),
    .vin1_data    (vin5_data),
    .head_tag     (head_link),
    .low_water    (low_water),
    .quiesce      (quiesce),
    .drain_pop    (drain_pop[2]),
    .drain_first  (drain_first[2]),
    .drain_last   (drain_last[2]),
    .drain_slot   (drain_slot[17:12]),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[767:512]),
    .evt_valid    (evt_valid[2]),
    .evt_op       (evt_op[2]),
    .evt_tag      (evt_tag[23:16]),
    .evt_slot     (evt_slot[17:12]),
    .evt_count    (evt_count[26:18]),
    .evt_complete (evt_complete[2]),
    .evt_credit   (evt_credit[2]),
    .cmd_valid    (cmd_valid[2]),
    .cmd_op       (cmd_op[5:4]),
    .cmd_tag      (cmd_tag[23:16]),
    .cmd_slot     (cmd_slot[17:12]),
    .spill_valid  (spill_valid[2]),
    .spill_data   (spill_data[383:256]),
    .spill_last   (spill_last[2]),
    .spill_credit (spill_credit[2]),
    .bist_start   (slice_bist_start),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[11:8]),
    .slice_idle   (slice_idle[2]),
    .err_index    (err_index[5:4]),
    .err_last     (err_last[5:4])
  );

  // ====================================================================
  // Slice 3
  // ====================================================================

  sor_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .vin0_valid   (vin6_valid),
    .vin0_ready   (vin6_ready),
    .vin0_data    (vin6_data),
    .vin1_valid   (vin7_valid),
    .vin1_ready   (vin7_ready),
    .vin1_data    (vin7_data),
    .head_tag     (head_link),
    .low_water    (low_water),
    .quiesce      (quiesce),
    .drain_pop    (drain_pop[3]),
    .drain_first  (drain_first[3]),
    .drain_last   (drain_last[3]),
    .drain_slot   (drain_slot[23:18]),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[1023:768]),
    .evt_valid    (evt_valid[3]),
    .evt_op       (evt_op[3]),
    .evt_tag      (evt_tag[31:24]),
    .evt_slot     (evt_slot[23:18]),
    .evt_count    (evt_count[35:27]),
    .evt_complete (evt_complete[3]),
    .evt_credit   (evt_credit[3]),
    .cmd_valid    (cmd_valid[3]),
    .cmd_op       (cmd_op[7:6]),
    .cmd_tag      (cmd_tag[31:24]),
    .cmd_slot     (cmd_slot[23:18]),
    .spill_valid  (spill_valid[3]),
    .spill_data   (spill_data[511:384]),
    .spill_last   (spill_last[3]),
    .spill_credit (spill_credit[3]),
    .bist_start   (slice_bist_start),
    .bist_done    (bist_done[3]),
    .bist_fail    (bist_fail[15:12]),
    .slice_idle   (slice_idle[3]),
    .err_index    (err_index[7:6]),
    .err_last     (err_last[7:6])
  );

  // Top logic chains are added during implementation
  assign scan_out[48:32] = 17'd0;

  // ====================================================================
  // Slice status links
  // ====================================================================

  always @(posedge clk) begin
    if (core_clear) begin
      bist_done_link <= 4'd0;
      bist_fail_link <= 16'd0;
      slice_idle_link <= 4'hf;
      err_index_link <= 8'd0;
      err_last_link <= 8'd0;
    end else begin
      bist_done_link <= bist_done;
      bist_fail_link <= bist_fail;
      slice_idle_link <= slice_idle;
      err_index_link <= err_index;
      err_last_link <= err_last;
    end
  end

  // The slices' head tag advances when the head's last beat transfers, a
  // cycle before the top's own head. A patch that reuses the old tag can
  // reach a stream control two cycles after that transfer, and must not
  // find the old tag there, or it takes the slot kept for the head.
  always @(posedge clk) begin
    if (core_clear)
      head_link <= 8'd0;
    else if (patch_leave)
      head_link <= head_link + 8'd1;
  end

  // Core idle, for STATUS and the BIST start
  always @(posedge clk) begin
    if (core_clear)
      core_idle <= 1'b1;
    else
      core_idle <= (&slice_idle_link) & (&packer_idle) & ~any_valid & directory_empty & events_empty & refill_idle & head_idle & memory_idle & ~capture_full;
  end

  // ====================================================================
  // Events and patch directory
  // ====================================================================

  sor_event_arbiter u_event_arbiter (
    .clk           (clk),
    .clear         (clear),
    .evt_valid     (evt_valid),
    .evt_op        (evt_op),
    .evt_tag       (evt_tag),
    .evt_slot      (evt_slot),
    .evt_count     (evt_count),
    .evt_complete  (evt_complete),
    .evt_credit    (evt_credit),
    .packer_idle   (packer_idle),
    .event_valid   (event_valid),
    .event_slice   (event_slice),
    .event_payload (event_payload),
    .event_ready   (event_ready),
    .empty         (events_empty)
  );

  sor_patch_dir u_directory (
    .clk               (clk),
    .core_clear        (core_clear),
    .clear             (clear),
    .active            (active),
    .event_valid       (event_valid),
    .event_slice       (event_slice),
    .event_payload     (event_payload),
    .event_ready       (event_ready),
    .head_tag          (head_tag),
    .release_valid     (release_valid),
    .spill_done_valid  (done_valid),
    .spill_done_tag    (done_tag),
    .spill_free_count  (spill_free_count),
    .spill_index_valid (spill_index_valid),
    .spill_index       (spill_index),
    .spill_allocate    (spill_allocate),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_slot          (cmd_slot),
    .grant_valid       (grant_valid),
    .grant_slice       (grant_slice),
    .grant_tag         (grant_tag),
    .grant_index       (grant_index),
    .tag_in_use        (tag_in_use),
    .desc_space        (desc_space),
    .desc_push         (desc_push),
    .desc_spilled      (desc_spilled),
    .desc_owner        (desc_owner),
    .desc_slot         (desc_slot),
    .desc_count        (desc_count),
    .desc_index        (desc_index),
    .walk_hit          (walk_hit),
    .any_valid         (any_valid),
    .pipeline_empty    (directory_empty),
    .bist_enable       (bist_enable[0]),
    .bist_write_enable (bist_write[0]),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_value}}),
    .read_data         (patch_dir_data)
  );

  // ====================================================================
  // Head control, refill and output
  // ====================================================================

  sor_head_ctrl u_head (
    .clk           (clk),
    .core_clear    (core_clear),
    .clear         (clear),
    .active        (active),
    .desc_push     (desc_push),
    .desc_spilled  (desc_spilled),
    .desc_owner    (desc_owner),
    .desc_slot     (desc_slot),
    .desc_count    (desc_count),
    .desc_index    (desc_index),
    .desc_space    (desc_space),
    .head_valid    (head_valid),
    .head_spilled  (head_spilled),
    .head_index    (head_index),
    .next_valid    (next_valid),
    .next_spilled  (next_spilled),
    .next_index    (next_index),
    .refill_ready  (refill_ready),
    .refill_large  (refill_large),
    .refill_buffer (refill_buffer),
    .refill_count  (refill_count),
    .drain_pop     (drain_pop),
    .drain_first   (drain_first),
    .drain_last    (drain_last),
    .drain_slot    (drain_slot),
    .read_valid    (drain_read_valid),
    .read_buffer   (drain_read_buffer),
    .read_line     (drain_read_line),
    .read_free     (drain_read_free),
    .beat_valid    (beat_valid),
    .beat_source   (beat_source),
    .beat_keep_high (beat_keep_high),
    .beat_last     (beat_last),
    .beat_spilled  (beat_spilled),
    .beat_index    (beat_index),
    .beat_leave    (beat_leave),
    .release_valid (release_valid),
    .head_tag      (head_tag),
    .walk_hit      (walk_hit),
    .cap_valid     (capture_full),
    .idle          (head_idle)
  );

  sor_refill u_refill (
    .clk               (clk),
    .clear             (clear),
    .active            (active),
    .scan_enable       (scan_en),
    .head_valid        (head_valid),
    .head_spilled      (head_spilled),
    .head_index        (head_index),
    .next_valid        (next_valid),
    .next_spilled      (next_spilled),
    .next_index        (next_index),
    .head_ready        (refill_ready),
    .head_large        (refill_large),
    .head_buffer       (refill_buffer),
    .head_count        (refill_count),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_ready      (lookup_ready),
    .lookup_data_valid (lookup_data_valid),
    .lookup_base       (lookup_base),
    .lookup_count      (lookup_count),
    .read_valid        (refill_read_valid),
    .read_address      (refill_read_address),
    .read_take         (refill_read_take),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .drain_valid       (drain_read_valid),
    .drain_buffer      (drain_read_buffer),
    .drain_line        (drain_read_line),
    .drain_free        (drain_read_free),
    .drain_data        (refill_data),
    .idle              (refill_idle),
    .bist_enable       (bist_enable[3:2]),
    .bist_write_enable (bist_write[3:2]),
    .bist_address      (bist_address[5:0]),
    .bist_write_data   ({256{bist_value}}),
    .read_data_a       (refill_a_data),
    .read_data_b       (refill_b_data)
  );

  sor_output_merge u_output (
    .clk             (clk),
    .clear           (clear),
    .port_enable     (core_reset_n),
    .scan_enable     (scan_en),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .refill_data     (refill_data),
    .beat_valid      (beat_valid),
    .beat_source     (beat_source),
    .beat_keep_high  (beat_keep_high),
    .beat_last       (beat_last),
    .beat_spilled    (beat_spilled),
    .beat_index      (beat_index),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .cap_data        (cap_data),
    .cap_keep        (cap_keep),
    .beat_leave      (beat_leave),
    .patch_leave     (patch_leave),
    .release_valid   (release_valid),
    .release_spilled (release_spilled),
    .release_index   (release_index),
    .capture_full    (capture_full)
  );

  // ====================================================================
  // Spill path and memory port
  // ====================================================================

  sor_spill_dir u_spill_directory (
    .clk               (clk),
    .clear             (clear),
    .allocate          (spill_allocate),
    .free_count        (spill_free_count),
    .free_index_valid  (spill_index_valid),
    .free_index        (spill_index),
    .release_valid     (release_valid & release_spilled),
    .release_index     (release_index),
    .done_valid        (done_valid),
    .done_address      (done_address),
    .done_tag          (done_tag),
    .done_count        (done_count),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_ready      (lookup_ready),
    .lookup_data_valid (lookup_data_valid),
    .lookup_base       (lookup_base),
    .lookup_count      (lookup_count),
    .bist_enable       (bist_enable[1]),
    .bist_write_enable (bist_write[1]),
    .bist_address      (bist_address[6:0]),
    .bist_write_data   ({64{bist_value}}),
    .read_data         (spill_dir_data)
  );

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_packer
      sor_spill_packer u_packer (
        .clk          (clk),
        .clear        (clear),
        .scan_enable  (scan_en),
        .spill_valid  (spill_valid[k]),
        .spill_data   (spill_data[128*k+127:128*k]),
        .spill_last   (spill_last[k]),
        .spill_credit (spill_credit[k]),
        .grant_valid  (grant_valid & (grant_slice == k)),
        .grant_tag    (grant_tag),
        .grant_index  (grant_index),
        .spill_base   (spill_base),
        .idle         (packer_idle[k]),
        .line_valid   (line_valid[k]),
        .line_slot    (line_slot[k]),
        .line_address (line_address[64*k+63:64*k]),
        .line_data    (line_data[512*k+511:512*k]),
        .line_last    (line_last[2*k+1:2*k]),
        .line_single  (line_single[2*k+1:2*k]),
        .line_tag     (line_tag[16*k+15:16*k]),
        .line_take    (line_take[k])
      );
    end
  endgenerate

  sor_mem_port u_memory (
    .clk            (clk),
    .clear          (clear),
    .port_enable    (core_reset_n),
    .scan_enable    (scan_en),
    .line_valid     (line_valid),
    .line_slot      (line_slot),
    .line_address   (line_address),
    .line_data      (line_data),
    .line_last      (line_last),
    .line_single    (line_single),
    .line_tag       (line_tag),
    .line_take      (line_take),
    .read_valid     (refill_read_valid),
    .read_address   (refill_read_address),
    .read_take      (refill_read_take),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_data   (mem_rsp_data),
    .response_valid (response_valid),
    .response_data  (response_data),
    .done_valid     (done_valid),
    .done_address   (done_address),
    .done_tag       (done_tag),
    .done_count     (done_count),
    .idle           (memory_idle)
  );

  // ====================================================================
  // Register port
  // ====================================================================

  sor_reg_front u_reg_front (
    .reg_clk      (reg_clk),
    .reg_reset_n  (reg_reset_n),
    .core_reset_n (core_reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_err    (cross_err),
    .cross_rdata  (cross_rdata)
  );

  sor_reg_file u_registers (
    .clk           (clk),
    .clear         (core_clear),
    .reg_reset_n   (reg_reset_n),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_err     (cross_err),
    .cross_rdata   (cross_rdata),
    .spill_base    (spill_base),
    .low_water     (low_water),
    .core_idle     (core_idle),
    .head_tag      (head_tag),
    .err_index     (err_index_link),
    .err_last      (err_last_link),
    .tag_in_use    (tag_in_use),
    .patch_release (release_valid),
    .spill_done    (done_valid),
    .bist_request  (bist_request),
    .bist_answer   (bist_answer),
    .bist_refused  (bist_refused),
    .bist_running  (bist_running),
    .bist_done     (bist_finished),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail_bits)
  );

  // ====================================================================
  // Memory BIST
  // ====================================================================

  sor_top_bist u_bist (
    .clk            (clk),
    .clear          (core_clear),
    .start_request  (bist_request),
    .start_answer   (bist_answer),
    .start_refused  (bist_refused),
    .core_idle      (core_idle),
    .quiesce        (quiesce),
    .slice_start    (slice_bist_start),
    .slice_done     (bist_done_link),
    .slice_fail     (bist_fail_link),
    .running        (bist_running),
    .done           (bist_finished),
    .pass           (bist_pass),
    .fail           (bist_fail_bits),
    .reorder_init   (bist_init),
    .bist_enable    (bist_enable),
    .bist_address   (bist_address),
    .bist_write     (bist_write),
    .bist_value     (bist_value),
    .patch_dir_data (patch_dir_data),
    .spill_dir_data (spill_dir_data),
    .refill_a_data  (refill_a_data),
    .refill_b_data  (refill_b_data)
  );

endmodule
