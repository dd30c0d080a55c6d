// ======================================================================
// bist_watch.sv : march count at the pins of every SRAM macro
// ======================================================================

// ----------------------------------------------------------------------
// BIST window from the register port
// ----------------------------------------------------------------------
// A window opens with the request of a write of 1 to BIST[0] and closes
// when that start is refused, when a read of BIST shows done, or at a
// reset. It is sampled on reg_clk as the bench samples it.
module sor_bist_window (
  input        reg_clk,
  input        rst_n,
  input        reg_rst_n,
  input        cfg_req,
  input        cfg_write,
  input [7:0]  cfg_addr,
  input [31:0] cfg_wdata,
  input        cfg_ack,
  input        cfg_err,
  input [31:0] cfg_rdata
);

  localparam [7:0] REG_BIST = 8'h05;

  reg          open        = 1'b0;
  reg          accepted    = 1'b0;
  integer      window      = 0;
  integer      closes      = 0;
  reg          in_access   = 1'b0;
  reg          acked       = 1'b0;
  reg          start       = 1'b0;
  reg          status_read = 1'b0;
  real         opened_ns   = 0.0;

  task automatic close(input string outcome, input [31:0] status);
    $display("window %0d %s status %h from %0.3f ns to %0.3f ns", window, outcome, status, opened_ns, $realtime);
    open   = 1'b0;
    closes = closes + 1;
  endtask

  always @(posedge reg_clk) begin
    if (!rst_n || !reg_rst_n) begin
      if (open)
        close("reset", 32'h0);
      in_access = 1'b0;
    end else begin
      if (cfg_req && !in_access) begin
        in_access   = 1'b1;
        acked       = 1'b0;
        start       = cfg_write && cfg_addr == REG_BIST && cfg_wdata[0];
        status_read = !cfg_write && cfg_addr == REG_BIST;
        if (start && !open) begin
          window    = window + 1;
          open      = 1'b1;
          accepted  = 1'b0;
          opened_ns = $realtime;
        end
      end

      if (in_access && !acked && cfg_ack === 1'b1) begin
        acked = 1'b1;
        if (start && open) begin
          if (cfg_err)
            close("refused", 32'h0);
          else
            accepted = 1'b1;
        end
        if (status_read && open && accepted && !cfg_err && cfg_rdata[1])
          close("done", cfg_rdata);
      end

      if (in_access && acked && !cfg_req)
        in_access = 1'b0;
    end
  end

endmodule

// ----------------------------------------------------------------------
// Pin operations of one macro
// ----------------------------------------------------------------------
// March C- gives every row w0, r0 w1, r1 w0, r0 w1, r1 w0 and r0. A row is
// marched when its solid writes inside the window are exactly 0, 1, 0, 1,
// 0, each followed by a read before the next. Extra reads are allowed,
// because the top's shorter macros stay enabled above their depth and read
// an aliased row there. Writes of other data ahead of the first march
// write, and operations once the row's last read is done, are counted
// apart, since the core takes vertices again as soon as BIST ends.
module sor_macro_watch #(
  parameter         MODULE       = "fakeram_256x128",
  parameter integer ROWS         = 256,
  parameter integer ADDRESS_BITS = 8,
  parameter integer WIDTH        = 128
) (
  input                    clk,
  input                    ce_in,
  input                    we_in,
  input [ADDRESS_BITS-1:0] addr_in,
  input [WIDTH-1:0]        wd_in
);

  localparam integer WRONG_VALUE  = 1;
  localparam integer MISSING_READ = 2;
  localparam integer UNKNOWN_PINS = 3;

  reg  [2:0] march_writes [0:ROWS-1];
  reg  [2:0] march_reads  [0:ROWS-1];
  reg        read_after   [0:ROWS-1];
  reg        bad          [0:ROWS-1];
  integer    pin_reads    [0:ROWS-1];

  integer    last_row [1:4];
  reg        active = 1'b0;
  integer    early_writes;
  integer    late_operations;
  integer    repeats;
  integer    order_errors;
  integer    bad_rows;
  integer    first_bad_row;
  integer    first_bad_kind;
  integer    row;
  integer    step;
  reg        solid;
  reg        value;

  task automatic clear;
    for (row = 0; row < ROWS; row = row + 1) begin
      march_writes[row] = 3'd0;
      march_reads[row]  = 3'd0;
      read_after[row]   = 1'b0;
      bad[row]          = 1'b0;
      pin_reads[row]    = 0;
    end
    for (step = 1; step <= 4; step = step + 1)
      last_row[step] = -1;
    early_writes   = 0;
    late_operations = 0;
    repeats        = 0;
    order_errors   = 0;
    bad_rows       = 0;
    first_bad_row  = -1;
    first_bad_kind = 0;
  endtask

  task automatic mark_bad(input integer at, input integer kind);
    if (!bad[at]) begin
      bad[at]  = 1'b1;
      bad_rows = bad_rows + 1;
      if (first_bad_row < 0) begin
        first_bad_row  = at;
        first_bad_kind = kind;
      end
    end
  endtask

  // Elements 1 and 2 ascend, 3 and 4 descend
  task automatic check_order(input integer at, input integer written);
    integer expected;
    if (written >= 1 && written <= 4) begin
      if (last_row[written] < 0)
        expected = written <= 2 ? 0 : ROWS - 1;
      else
        expected = written <= 2 ? last_row[written] + 1 : last_row[written] - 1;
      if (at != expected)
        order_errors = order_errors + 1;
      last_row[written] = at;
    end
  endtask

  always @(posedge clk) begin
    if (sor_tb.u_bist_window.open && !active) begin
      clear();
      active = 1'b1;
    end
    if (active && sor_tb.u_bist_window.open && ce_in === 1'b1) begin
      if (we_in !== 1'b0 && we_in !== 1'b1 || ^addr_in === 1'bx || {1'b0, addr_in} >= ROWS) begin
        mark_bad(0, UNKNOWN_PINS);
      end else if (!we_in) begin
        row = addr_in;
        pin_reads[row] = pin_reads[row] + 1;
        if (march_writes[row] != 0 && !read_after[row]) begin
          read_after[row]  = 1'b1;
          march_reads[row] = march_reads[row] + 3'd1;
        end else if (march_writes[row] == 5) begin
          late_operations = late_operations + 1;
        end
      end else begin
        row   = addr_in;
        solid = wd_in === {WIDTH{1'b0}} || wd_in === {WIDTH{1'b1}};
        value = wd_in[0];
        if (march_writes[row] == 0 && !(solid && value == 1'b0)) begin
          early_writes = early_writes + 1;
        end else if (march_writes[row] == 5 && read_after[row]) begin
          late_operations = late_operations + 1;
        end else if (march_writes[row] != 0 && !read_after[row] && solid && value == !march_writes[row][0]) begin
          // The top controller writes row 0 twice in the first cycle of
          // its first run after reset, which leaves the march intact.
          repeats = repeats + 1;
        end else if (march_writes[row] != 0 && !read_after[row]) begin
          mark_bad(row, MISSING_READ);
        end else if (!solid || value != march_writes[row][0]) begin
          mark_bad(row, WRONG_VALUE);
        end else begin
          check_order(row, march_writes[row]);
          march_writes[row] = march_writes[row] + 3'd1;
          read_after[row]   = 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // One line for each window
  // ----------------------------------------------------------------------
  integer marched;
  integer writes_low;
  integer writes_high;
  integer reads_low;
  integer reads_high;
  integer pins_low;
  integer pins_high;

  always @(sor_tb.u_bist_window.closes) begin
    if (!active)
      clear();
    if (sor_tb.u_bist_window.closes > 0)
      report();
    active = 1'b0;
  end

  task automatic report;
    marched     = 0;
    writes_low  = 5;
    writes_high = 0;
    reads_low   = 5;
    reads_high  = 0;
    pins_low    = 32'h7fffffff;
    pins_high   = 0;
    for (row = 0; row < ROWS; row = row + 1) begin
      if (march_writes[row] == 5 && march_reads[row] == 5 && !bad[row])
        marched = marched + 1;
      if (march_writes[row] < writes_low)  writes_low  = march_writes[row];
      if (march_writes[row] > writes_high) writes_high = march_writes[row];
      if (march_reads[row] < reads_low)    reads_low   = march_reads[row];
      if (march_reads[row] > reads_high)   reads_high  = march_reads[row];
      if (pin_reads[row] < pins_low)       pins_low    = pin_reads[row];
      if (pin_reads[row] > pins_high)      pins_high   = pin_reads[row];
    end
    $display("watch %0d %m module %0s rows %0d marched %0d writes %0d %0d reads %0d %0d pin_reads %0d %0d early %0d late %0d repeats %0d order %0d bad %0d first %0d kind %0d",
             sor_tb.u_bist_window.window, MODULE, ROWS, marched, writes_low, writes_high, reads_low, reads_high,
             pins_low, pins_high, early_writes, late_operations, repeats, order_errors, bad_rows, first_bad_row,
             first_bad_kind);
  endtask

endmodule

// ----------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------
bind sor_tb sor_bist_window u_bist_window (
  .reg_clk   (reg_clk),
  .rst_n     (rst_n),
  .reg_rst_n (reg_rst_n),
  .cfg_req   (cfg_req),
  .cfg_write (cfg_write),
  .cfg_addr  (cfg_addr),
  .cfg_wdata (cfg_wdata),
  .cfg_ack   (cfg_ack),
  .cfg_err   (cfg_err),
  .cfg_rdata (cfg_rdata)
);

bind fakeram_256x128 sor_macro_watch #(
  .MODULE ("fakeram_256x128"), .ROWS (256), .ADDRESS_BITS (8), .WIDTH (128)
) u_bist_watch (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);

bind fakeram7_256x32 sor_macro_watch #(
  .MODULE ("fakeram7_256x32"), .ROWS (256), .ADDRESS_BITS (8), .WIDTH (32)
) u_bist_watch (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);

bind fakeram7_128x64 sor_macro_watch #(
  .MODULE ("fakeram7_128x64"), .ROWS (128), .ADDRESS_BITS (7), .WIDTH (64)
) u_bist_watch (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);

bind fakeram7_64x256 sor_macro_watch #(
  .MODULE ("fakeram7_64x256"), .ROWS (64), .ADDRESS_BITS (6), .WIDTH (256)
) u_bist_watch (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);
