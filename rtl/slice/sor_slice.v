// ======================================================================
// sor_slice.v : reorder slice with two streams and four banks
// ======================================================================

module sor_slice #(
  parameter RESIDENT_PATCHES = 32
) (
  input          clk,
  input          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out,

  input          vin0_valid,
  output         vin0_ready,
  input  [127:0] vin0_data,
  input          vin1_valid,
  output         vin1_ready,
  input  [127:0] vin1_data,

  input  [7:0]   head_tag,
  input  [6:0]   low_water,
  input          quiesce,

  input          drain_pop,
  input          drain_first,
  input          drain_last,
  input  [5:0]   drain_slot,
  output         drain_valid,
  output [255:0] drain_data,

  output         evt_valid,
  output         evt_op,
  output [7:0]   evt_tag,
  output [5:0]   evt_slot,
  output [8:0]   evt_count,
  output         evt_complete,
  input          evt_credit,

  input          cmd_valid,
  input  [1:0]   cmd_op,
  input  [7:0]   cmd_tag,
  input  [5:0]   cmd_slot,

  output         spill_valid,
  output [127:0] spill_data,
  output         spill_last,
  input          spill_credit,

  input          bist_start,
  output         bist_done,
  output [3:0]   bist_fail,

  output         slice_idle,
  output [1:0]   err_index,
  output [1:0]   err_last
);

  // ====================================================================
  // Reset and link inputs
  // ====================================================================

  reg  [7:0]   head_tag_reg;
  reg  [6:0]   low_water_reg;
  reg          quiesce_reg;
  reg          bist_start_reg;
  reg          wait_any_reg;
  reg          head_wait_reg;
  reg          idle_reg;

  wire         reset_n_sync;
  wire         reset_local;
  wire         clear;
  wire         bist_running;
  wire         bist_init;
  wire         stream_hold;

  // Local copy of the core reset: it asserts with rst_n, without waiting
  // for a clock, and is released through two stages. It cuts the vertex
  // ports' ready at once and drives the synchronous clears, so that rst_n
  // itself reaches only the synchronizer.
  sor_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n_sync)
  );

  assign reset_local = ~reset_n_sync;

  // BIST leaves the reorder state as after a reset
  assign clear = reset_local | bist_init;

  always @(posedge clk) begin
    if (reset_local) begin
      head_tag_reg <= 8'd0;
      low_water_reg <= 7'd8;
      quiesce_reg <= 1'b0;
      bist_start_reg <= 1'b0;
    end else begin
      head_tag_reg <= head_tag;
      low_water_reg <= low_water;
      quiesce_reg <= quiesce;
      bist_start_reg <= bist_start;
    end
  end

  assign stream_hold = quiesce_reg | bist_running;

  // Scan chains are stitched in implementation
  assign scan_out = 8'd0;

  // ====================================================================
  // Unit connections
  // ====================================================================

  wire         skid0_valid;
  wire [127:0] skid0_data;
  wire         skid0_pop;
  wire         skid1_valid;
  wire [127:0] skid1_data;
  wire         skid1_pop;

  wire         slot_want0;
  wire         slot_head0;
  wire [7:0]   slot_tag0;
  wire         slot_grant0;
  wire [5:0]   slot_granted0;
  wire         page_want0;
  wire         op_fire0;
  wire [1:0]   op_kind0;
  wire [5:0]   op_slot0;
  wire [7:0]   op_index0;
  wire         op_last0;
  wire         write_ready0;
  wire         stage_ready0;
  wire         pass_valid0;
  wire         pass_close0;
  wire         pass_last0;
  wire         open0;
  wire         open_resident0;
  wire [5:0]   open_slot0;
  wire         wait_slot0;
  wire         error_index0;
  wire         error_last0;
  wire         freeze0;

  wire         slot_want1;
  wire         slot_head1;
  wire [7:0]   slot_tag1;
  wire         slot_grant1;
  wire [5:0]   slot_granted1;
  wire         page_want1;
  wire         op_fire1;
  wire [1:0]   op_kind1;
  wire [5:0]   op_slot1;
  wire [7:0]   op_index1;
  wire         op_last1;
  wire         write_ready1;
  wire         stage_ready1;
  wire         pass_valid1;
  wire         pass_close1;
  wire         pass_last1;
  wire         open1;
  wire         open_resident1;
  wire [5:0]   open_slot1;
  wire         wait_slot1;
  wire         error_index1;
  wire         error_last1;
  wire         freeze1;

  wire         page_grant0;
  wire [5:0]   page_granted0;
  wire         page_take0;
  wire         wait_page0;
  wire         link_write0;
  wire [5:0]   link_from0;
  wire [5:0]   link_to0;
  wire         first_write0;
  wire [5:0]   first_slot0;
  wire [5:0]   first_page0;
  wire         write_request0;
  wire [1:0]   write_bank0;
  wire [7:0]   write_row0;
  wire [127:0] write_data0;
  wire         write_grant0;
  wire         commit_valid0;
  wire         commit_write0;
  wire         commit_complete0;
  wire         commit_release0;
  wire [5:0]   commit_slot0;
  wire [8:0]   commit_count0;
  wire         write_pending0;
  wire [5:0]   write_slot0;

  wire         page_grant1;
  wire [5:0]   page_granted1;
  wire         page_take1;
  wire         wait_page1;
  wire         link_write1;
  wire [5:0]   link_from1;
  wire [5:0]   link_to1;
  wire         first_write1;
  wire [5:0]   first_slot1;
  wire [5:0]   first_page1;
  wire         write_request1;
  wire [1:0]   write_bank1;
  wire [7:0]   write_row1;
  wire [127:0] write_data1;
  wire         write_grant1;
  wire         commit_valid1;
  wire         commit_write1;
  wire         commit_complete1;
  wire         commit_release1;
  wire [5:0]   commit_slot1;
  wire [8:0]   commit_count1;
  wire         write_pending1;
  wire [5:0]   write_slot1;

  wire         no_slot;
  wire         no_spare_slot;
  wire         no_page;
  wire         short_slot0;
  wire         spill_slot_event;
  wire         short_slot1;

  wire         done_found;
  wire [5:0]   done_slot;
  wire [7:0]   done_tag;
  wire [8:0]   done_count;
  wire         done_sent;

  wire [5:0]   drain_lookup_slot;
  wire [5:0]   drain_first_page;
  wire [5:0]   drain_link_page;
  wire [5:0]   drain_link_next;
  wire         drain_request;
  wire         drain_pair;
  wire [7:0]   drain_row;
  wire         drain_page_free;
  wire [5:0]   drain_page_number;
  wire         drain_slot_start;
  wire         drain_slot_end;
  wire         drain_busy;

  wire [5:0]   spill_index;
  wire         spill_slot_open;
  wire         spill_slot_complete;
  wire         spill_slot_resident;
  wire [7:0]   spill_slot_tag;
  wire [8:0]   spill_slot_count;
  wire [5:0]   spill_slot_first_page;
  wire         spill_slot_release;
  wire [5:0]   spill_slot_number;
  wire         pass_start;
  wire [5:0]   pass_slot;
  wire         pass_valid;
  wire         pass_close;
  wire         pass_last;
  wire [127:0] pass_data;
  wire         pass_ready;
  wire         request_valid;
  wire [7:0]   request_tag;
  wire [5:0]   request_slot;
  wire [8:0]   request_count;
  wire         request_complete;
  wire         request_sent;
  wire         spill_request;
  wire [1:0]   spill_bank;
  wire [7:0]   spill_row;
  wire         spill_grant;
  wire [5:0]   spill_link_page;
  wire [5:0]   spill_link_next;
  wire         spill_page_free;
  wire [5:0]   spill_page_number;
  wire         spill_busy;

  wire         answer_valid;
  wire [1:0]   answer_op;
  wire [7:0]   answer_tag;
  wire [5:0]   answer_slot;
  wire         free_command;
  wire         discard;

  wire         release_found;
  wire [5:0]   release_pick;
  wire [5:0]   release_index;
  wire [5:0]   release_first_page;
  wire [8:0]   release_count;
  wire [5:0]   release_link_page;
  wire [5:0]   release_link_next;
  wire         release_page_free;
  wire [5:0]   release_page_number;
  wire         release_slot_end;
  wire [5:0]   release_slot_number;
  wire         release_busy;

  wire         below_low_water;
  wire         pages_all_free;
  wire         slots_all_free;

  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [511:0] bank_write_data;
  wire [127:0] bank_read0;
  wire [127:0] bank_read1;
  wire [127:0] bank_read2;
  wire [127:0] bank_read3;
  wire [3:0]   bist_enable;
  wire         bist_write_enable;
  wire [7:0]   bist_address;
  wire [127:0] bist_write_data;

  // ====================================================================
  // Input streams
  // ====================================================================

  sor_skid_buffer u_skid0 (
    .clk         (clk),
    .clear       (clear),
    .scan_enable (scan_en),
    .port_enable (reset_n_sync),
    .hold        (stream_hold),
    .in_valid    (vin0_valid),
    .in_ready    (vin0_ready),
    .in_data     (vin0_data),
    .out_valid   (skid0_valid),
    .out_data    (skid0_data),
    .out_pop     (skid0_pop)
  );

  sor_skid_buffer u_skid1 (
    .clk         (clk),
    .clear       (clear),
    .scan_enable (scan_en),
    .port_enable (reset_n_sync),
    .hold        (stream_hold),
    .in_valid    (vin1_valid),
    .in_ready    (vin1_ready),
    .in_data     (vin1_data),
    .out_valid   (skid1_valid),
    .out_data    (skid1_data),
    .out_pop     (skid1_pop)
  );

  sor_stream_ctrl u_stream0 (
    .clk            (clk),
    .clear          (clear),
    .vertex_valid   (skid0_valid),
    .vertex_control (skid0_data[80:64]),
    .vertex_pop     (skid0_pop),
    .head_tag       (head_tag_reg),
    .frozen         (freeze0),
    .slot_want      (slot_want0),
    .slot_head      (slot_head0),
    .slot_tag       (slot_tag0),
    .slot_grant     (slot_grant0),
    .slot_granted   (slot_granted0),
    .page_want      (page_want0),
    .op_fire        (op_fire0),
    .op_kind        (op_kind0),
    .op_slot        (op_slot0),
    .op_index       (op_index0),
    .op_last        (op_last0),
    .write_ready    (write_ready0),
    .stage_ready    (stage_ready0),
    .page_grant     (page_grant0),
    .wait_page      (wait_page0),
    .pass_valid     (pass_valid0),
    .pass_close     (pass_close0),
    .pass_last      (pass_last0),
    .pass_ready     (pass_ready),
    .discard        (discard),
    .discard_slot   (answer_slot),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .open           (open0),
    .open_resident  (open_resident0),
    .open_slot      (open_slot0),
    .wait_slot      (wait_slot0),
    .error_index    (error_index0),
    .error_last     (error_last0)
  );

  sor_stream_ctrl u_stream1 (
    .clk            (clk),
    .clear          (clear),
    .vertex_valid   (skid1_valid),
    .vertex_control (skid1_data[80:64]),
    .vertex_pop     (skid1_pop),
    .head_tag       (head_tag_reg),
    .frozen         (freeze1),
    .slot_want      (slot_want1),
    .slot_head      (slot_head1),
    .slot_tag       (slot_tag1),
    .slot_grant     (slot_grant1),
    .slot_granted   (slot_granted1),
    .page_want      (page_want1),
    .op_fire        (op_fire1),
    .op_kind        (op_kind1),
    .op_slot        (op_slot1),
    .op_index       (op_index1),
    .op_last        (op_last1),
    .write_ready    (write_ready1),
    .stage_ready    (stage_ready1),
    .page_grant     (page_grant1),
    .wait_page      (wait_page1),
    .pass_valid     (pass_valid1),
    .pass_close     (pass_close1),
    .pass_last      (pass_last1),
    .pass_ready     (pass_ready),
    .discard        (discard),
    .discard_slot   (answer_slot),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .open           (open1),
    .open_resident  (open_resident1),
    .open_slot      (open_slot1),
    .wait_slot      (wait_slot1),
    .error_index    (error_index1),
    .error_last     (error_last1)
  );

  // ====================================================================
  // Write pipelines
  // ====================================================================

  sor_write_pipe u_write0 (
    .clk             (clk),
    .clear           (clear),
    .scan_enable     (scan_en),
    .op_fire         (op_fire0),
    .op_kind         (op_kind0),
    .op_slot         (op_slot0),
    .op_index        (op_index0),
    .op_last         (op_last0),
    .op_data         (skid0_data),
    .write_ready     (write_ready0),
    .stage_ready     (stage_ready0),
    .page_grant      (page_grant0),
    .page_granted    (page_granted0),
    .page_take       (page_take0),
    .link_write      (link_write0),
    .link_from       (link_from0),
    .link_to         (link_to0),
    .first_write     (first_write0),
    .first_slot      (first_slot0),
    .first_page      (first_page0),
    .bank_request    (write_request0),
    .bank_select     (write_bank0),
    .bank_row        (write_row0),
    .bank_data       (write_data0),
    .bank_grant      (write_grant0),
    .commit_valid    (commit_valid0),
    .commit_write    (commit_write0),
    .commit_complete (commit_complete0),
    .commit_release  (commit_release0),
    .commit_slot     (commit_slot0),
    .commit_count    (commit_count0),
    .pending         (write_pending0),
    .pending_slot    (write_slot0)
  );

  sor_write_pipe u_write1 (
    .clk             (clk),
    .clear           (clear),
    .scan_enable     (scan_en),
    .op_fire         (op_fire1),
    .op_kind         (op_kind1),
    .op_slot         (op_slot1),
    .op_index        (op_index1),
    .op_last         (op_last1),
    .op_data         (skid1_data),
    .write_ready     (write_ready1),
    .stage_ready     (stage_ready1),
    .page_grant      (page_grant1),
    .page_granted    (page_granted1),
    .page_take       (page_take1),
    .link_write      (link_write1),
    .link_from       (link_from1),
    .link_to         (link_to1),
    .first_write     (first_write1),
    .first_slot      (first_slot1),
    .first_page      (first_page1),
    .bank_request    (write_request1),
    .bank_select     (write_bank1),
    .bank_row        (write_row1),
    .bank_data       (write_data1),
    .bank_grant      (write_grant1),
    .commit_valid    (commit_valid1),
    .commit_write    (commit_write1),
    .commit_complete (commit_complete1),
    .commit_release  (commit_release1),
    .commit_slot     (commit_slot1),
    .commit_count    (commit_count1),
    .pending         (write_pending1),
    .pending_slot    (write_slot1)
  );

  // ====================================================================
  // Slots and pages
  // ====================================================================

  sor_slot_table #(
    .RESIDENT_PATCHES (RESIDENT_PATCHES)
  ) u_slots (
    .clk                (clk),
    .clear              (clear),
    .scan_enable        (scan_en),
    .want0              (slot_want0),
    .head0              (slot_head0),
    .tag0               (slot_tag0),
    .grant0             (slot_grant0),
    .slot0              (slot_granted0),
    .want1              (slot_want1),
    .head1              (slot_head1),
    .tag1               (slot_tag1),
    .grant1             (slot_grant1),
    .slot1              (slot_granted1),
    .first_write0       (first_write0),
    .first_slot0        (first_slot0),
    .first_page0        (first_page0),
    .first_write1       (first_write1),
    .first_slot1        (first_slot1),
    .first_page1        (first_page1),
    .commit0_valid      (commit_valid0),
    .commit0_write      (commit_write0),
    .commit0_complete   (commit_complete0),
    .commit0_release    (commit_release0),
    .commit0_slot       (commit_slot0),
    .commit0_count      (commit_count0),
    .commit1_valid      (commit_valid1),
    .commit1_write      (commit_write1),
    .commit1_complete   (commit_complete1),
    .commit1_release    (commit_release1),
    .commit1_slot       (commit_slot1),
    .commit1_count      (commit_count1),
    .done_found         (done_found),
    .done_slot          (done_slot),
    .done_tag           (done_tag),
    .done_count         (done_count),
    .done_sent          (done_sent),
    .drain_start        (drain_slot_start),
    .drain_end          (drain_slot_end),
    .drain_slot         (drain_lookup_slot),
    .drain_first_page   (drain_first_page),
    .spill_index        (spill_index),
    .spill_open         (spill_slot_open),
    .spill_complete     (spill_slot_complete),
    .spill_resident     (spill_slot_resident),
    .spill_tag          (spill_slot_tag),
    .spill_count        (spill_slot_count),
    .spill_first_page   (spill_slot_first_page),
    .spill_end          (spill_slot_release),
    .spill_end_slot     (spill_slot_number),
    .spill_event        (spill_slot_event),
    .free_command       (free_command),
    .free_slot          (answer_slot),
    .free_tag           (answer_tag),
    .discard            (discard),
    .release_found      (release_found),
    .release_slot       (release_pick),
    .release_index      (release_index),
    .release_first_page (release_first_page),
    .release_count      (release_count),
    .release_end        (release_slot_end),
    .release_end_slot   (release_slot_number),
    .all_free           (slots_all_free),
    .no_slot            (no_slot),
    .no_spare_slot      (no_spare_slot)
  );

  sor_page_manager u_pages (
    .clk               (clk),
    .clear             (clear),
    .want0             (page_want0),
    .take0             (page_take0),
    .grant0            (page_grant0),
    .page0             (page_granted0),
    .want1             (page_want1),
    .take1             (page_take1),
    .grant1            (page_grant1),
    .page1             (page_granted1),
    .drain_free        (drain_page_free),
    .drain_page        (drain_page_number),
    .spill_free        (spill_page_free),
    .spill_page        (spill_page_number),
    .release_free      (release_page_free),
    .release_page      (release_page_number),
    .link_write0       (link_write0),
    .link_from0        (link_from0),
    .link_to0          (link_to0),
    .link_write1       (link_write1),
    .link_from1        (link_from1),
    .link_to1          (link_to1),
    .drain_link_page   (drain_link_page),
    .drain_link_next   (drain_link_next),
    .spill_link_page   (spill_link_page),
    .spill_link_next   (spill_link_next),
    .release_link_page (release_link_page),
    .release_link_next (release_link_next),
    .low_water         (low_water_reg),
    .below_low_water   (below_low_water),
    .all_free          (pages_all_free),
    .no_page           (no_page)
  );

  sor_page_release u_release (
    .clk              (clk),
    .clear            (clear),
    .found            (release_found),
    .pick             (release_pick),
    .slot_index       (release_index),
    .first_page       (release_first_page),
    .count            (release_count),
    .link_page        (release_link_page),
    .link_next        (release_link_next),
    .page_free        (release_page_free),
    .page_free_number (release_page_number),
    .slot_end         (release_slot_end),
    .slot_end_number  (release_slot_number),
    .busy             (release_busy)
  );

  // ====================================================================
  // Banks
  // ====================================================================

  sor_bank_arbiter u_arbiter (
    .clk             (clk),
    .clear           (clear),
    .drain_request   (drain_request),
    .drain_pair      (drain_pair),
    .drain_row       (drain_row),
    .write0_request  (write_request0),
    .write0_bank     (write_bank0),
    .write0_row      (write_row0),
    .write0_data     (write_data0),
    .write0_grant    (write_grant0),
    .write1_request  (write_request1),
    .write1_bank     (write_bank1),
    .write1_row      (write_row1),
    .write1_data     (write_data1),
    .write1_grant    (write_grant1),
    .spill_request   (spill_request),
    .spill_bank      (spill_bank),
    .spill_row       (spill_row),
    .spill_grant     (spill_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  sor_sram_256x128 u_bank0 (
    .clk               (clk),
    .enable            (bank_enable[0]),
    .write_enable      (bank_write[0]),
    .address           (bank_address[7:0]),
    .write_data        (bank_write_data[127:0]),
    .read_data         (bank_read0),
    .bist_enable       (bist_enable[0]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sor_sram_256x128 u_bank1 (
    .clk               (clk),
    .enable            (bank_enable[1]),
    .write_enable      (bank_write[1]),
    .address           (bank_address[15:8]),
    .write_data        (bank_write_data[255:128]),
    .read_data         (bank_read1),
    .bist_enable       (bist_enable[1]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sor_sram_256x128 u_bank2 (
    .clk               (clk),
    .enable            (bank_enable[2]),
    .write_enable      (bank_write[2]),
    .address           (bank_address[23:16]),
    .write_data        (bank_write_data[383:256]),
    .read_data         (bank_read2),
    .bist_enable       (bist_enable[2]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sor_sram_256x128 u_bank3 (
    .clk               (clk),
    .enable            (bank_enable[3]),
    .write_enable      (bank_write[3]),
    .address           (bank_address[31:24]),
    .write_data        (bank_write_data[511:384]),
    .read_data         (bank_read3),
    .bist_enable       (bist_enable[3]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // ====================================================================
  // Drain and spill
  // ====================================================================

  sor_drain_engine u_drain (
    .clk               (clk),
    .clear             (clear),
    .scan_enable       (scan_en),
    .drain_pop         (drain_pop),
    .drain_first       (drain_first),
    .drain_last        (drain_last),
    .drain_slot        (drain_slot),
    .lookup_first_page (drain_first_page),
    .link_page         (drain_link_page),
    .link_next         (drain_link_next),
    .bank_request      (drain_request),
    .bank_pair         (drain_pair),
    .bank_row          (drain_row),
    .bank0_data        (bank_read0),
    .bank1_data        (bank_read1),
    .bank2_data        (bank_read2),
    .bank3_data        (bank_read3),
    .page_free         (drain_page_free),
    .page_free_number  (drain_page_number),
    .slot_start        (drain_slot_start),
    .slot_end          (drain_slot_end),
    .slot_number       (drain_lookup_slot),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .busy              (drain_busy)
  );

  // One stream at most passes vertices through at a time
  assign pass_valid = pass_valid0 | pass_valid1;
  assign pass_close = pass_close0 | pass_close1;
  assign pass_last = (pass_valid1 | pass_close1) ? pass_last1 : pass_last0;
  assign pass_data = (pass_valid1 | pass_close1) ? skid1_data : skid0_data;

  sor_spill_engine #(
    .RESIDENT_PATCHES (RESIDENT_PATCHES)
  ) u_spill (
    .clk                 (clk),
    .clear               (clear),
    .scan_enable         (scan_en),
    .head_tag            (head_tag_reg),
    .below_low_water     (below_low_water),
    .wait_any            (wait_any_reg),
    .head_wait           (head_wait_reg),
    .alloc0              (slot_grant0),
    .alloc0_slot         (slot_granted0),
    .alloc0_tag          (slot_tag0),
    .alloc1              (slot_grant1),
    .alloc1_slot         (slot_granted1),
    .alloc1_tag          (slot_tag1),
    .done_sent           (done_sent),
    .done_slot           (done_slot),
    .done_tag            (done_tag),
    .slot_index          (spill_index),
    .slot_open           (spill_slot_open),
    .slot_complete       (spill_slot_complete),
    .slot_resident       (spill_slot_resident),
    .slot_event          (spill_slot_event),
    .slot_tag            (spill_slot_tag),
    .slot_count          (spill_slot_count),
    .slot_first_page     (spill_slot_first_page),
    .slot_release        (spill_slot_release),
    .slot_release_number (spill_slot_number),
    .stream0_open        (open_resident0),
    .stream0_slot        (open_slot0),
    .write0_pending      (write_pending0),
    .write0_slot         (write_slot0),
    .stream1_open        (open_resident1),
    .stream1_slot        (open_slot1),
    .write1_pending      (write_pending1),
    .write1_slot         (write_slot1),
    .freeze0             (freeze0),
    .freeze1             (freeze1),
    .pass_start          (pass_start),
    .pass_slot           (pass_slot),
    .pass_valid          (pass_valid),
    .pass_close          (pass_close),
    .pass_last           (pass_last),
    .pass_data           (pass_data),
    .pass_ready          (pass_ready),
    .request_valid       (request_valid),
    .request_tag         (request_tag),
    .request_slot        (request_slot),
    .request_count       (request_count),
    .request_complete    (request_complete),
    .request_sent        (request_sent),
    .answer_valid        (answer_valid),
    .answer_op           (answer_op),
    .answer_tag          (answer_tag),
    .answer_slot         (answer_slot),
    .bank_request        (spill_request),
    .bank_select         (spill_bank),
    .bank_row            (spill_row),
    .bank_grant          (spill_grant),
    .bank0_data          (bank_read0),
    .bank1_data          (bank_read1),
    .bank2_data          (bank_read2),
    .bank3_data          (bank_read3),
    .link_page           (spill_link_page),
    .link_next           (spill_link_next),
    .page_free           (spill_page_free),
    .page_free_number    (spill_page_number),
    .spill_credit        (spill_credit),
    .spill_valid         (spill_valid),
    .spill_data          (spill_data),
    .spill_last          (spill_last),
    .busy                (spill_busy)
  );

  // ====================================================================
  // Events and commands
  // ====================================================================

  sor_event_link u_events (
    .clk              (clk),
    .clear            (clear),
    .done_found       (done_found),
    .done_slot        (done_slot),
    .done_tag         (done_tag),
    .done_count       (done_count),
    .done_sent        (done_sent),
    .request_valid    (request_valid),
    .request_tag      (request_tag),
    .request_slot     (request_slot),
    .request_count    (request_count),
    .request_complete (request_complete),
    .request_sent     (request_sent),
    .evt_valid        (evt_valid),
    .evt_op           (evt_op),
    .evt_tag          (evt_tag),
    .evt_slot         (evt_slot),
    .evt_count        (evt_count),
    .evt_complete     (evt_complete),
    .evt_credit       (evt_credit),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_tag          (cmd_tag),
    .cmd_slot         (cmd_slot),
    .answer_valid     (answer_valid),
    .answer_op        (answer_op),
    .answer_tag       (answer_tag),
    .answer_slot      (answer_slot),
    .free_command     (free_command)
  );

  // ====================================================================
  // Memory BIST
  // ====================================================================

  sor_slice_bist u_bist (
    .clk               (clk),
    .reset             (reset_local),
    .start             (bist_start_reg),
    .bank0_data        (bank_read0),
    .bank1_data        (bank_read1),
    .bank2_data        (bank_read2),
    .bank3_data        (bank_read3),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .running           (bist_running),
    .init              (bist_init),
    .done              (bist_done),
    .fail              (bist_fail)
  );

  // ====================================================================
  // Spill triggers and status
  // ====================================================================

  // Candidates are registered, so a stream also waits in the cycle after
  // a grant. Only a wait with nothing free for it starts a spill; the
  // last free slot is kept for the head.
  assign short_slot0 = wait_slot0 & (slot_head0 ? no_slot : no_spare_slot);
  assign short_slot1 = wait_slot1 & (slot_head1 ? no_slot : no_spare_slot);

  always @(posedge clk) begin
    if (clear) begin
      wait_any_reg <= 1'b0;
      head_wait_reg <= 1'b0;
      idle_reg <= 1'b0;
    end else begin
      wait_any_reg <= short_slot0 | short_slot1 | ((wait_page0 | wait_page1) & no_page);
      head_wait_reg <= no_page & ((wait_page0 & slot_head0) | (wait_page1 & slot_head1));
      idle_reg <= ~open0 & ~open1 & ~skid0_valid & ~skid1_valid & ~write_pending0 & ~write_pending1 & slots_all_free & pages_all_free & ~spill_busy & ~release_busy & ~drain_busy;
    end
  end

  assign slice_idle = idle_reg;
  assign err_index = {error_index1, error_index0};
  assign err_last = {error_last1, error_last0};

endmodule
