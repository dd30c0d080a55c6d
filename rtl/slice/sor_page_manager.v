// ======================================================================
// sor_page_manager.v : page free list, page links and free count
// ======================================================================

module sor_page_manager (
  input        clk,
  input        clear,

  input        want0,
  input        take0,
  output       grant0,
  output [5:0] page0,
  input        want1,
  input        take1,
  output       grant1,
  output [5:0] page1,

  input        drain_free,
  input  [5:0] drain_page,
  input        spill_free,
  input  [5:0] spill_page,
  input        release_free,
  input  [5:0] release_page,

  input        link_write0,
  input  [5:0] link_from0,
  input  [5:0] link_to0,
  input        link_write1,
  input  [5:0] link_from1,
  input  [5:0] link_to1,

  input  [5:0] drain_link_page,
  output [5:0] drain_link_next,
  input  [5:0] spill_link_page,
  output [5:0] spill_link_next,
  input  [5:0] release_link_page,
  output [5:0] release_link_next,

  input  [6:0] low_water,
  output       below_low_water,
  output       all_free,
  output       no_page
);

  reg  [63:0]  free_pages;
  reg  [6:0]   free_count;
  reg          second_first;
  reg          below_reg;
  reg  [5:0]   lowest_reg;
  reg  [5:0]   highest_reg;
  reg          any_reg;
  reg          two_reg;
  reg          taken_reg;
  reg  [1:0]   taken_total;

  wire [63:0]  reversed;
  wire [5:0]   lowest;
  wire [5:0]   highest_reversed;
  wire         any_free;
  wire         reversed_found;
  wire         two_free;
  wire [63:0]  take_mask;
  wire [63:0]  free_mask;
  wire [1:0]   free_total;
  wire [6:0]   water_mark;
  wire [383:0] links;

  // Lowest free page for stream 0, highest for stream 1
  genvar page;
  generate
    for (page = 0; page < 64; page = page + 1) begin : flip
      assign reversed[page] = free_pages[63 - page];
    end
  endgenerate

  sor_find_first #(
    .WIDTH (64)
  ) u_lowest (
    .vector (free_pages),
    .found  (any_free),
    .index  (lowest)
  );

  sor_find_first #(
    .WIDTH (64)
  ) u_highest (
    .vector (reversed),
    .found  (reversed_found),
    .index  (highest_reversed)
  );

  assign two_free = any_free & (lowest != ~highest_reversed);

  // Candidates are registered for timing. They lag one cycle, so no page
  // is granted in the cycle after a take.
  assign grant0 = want0 & ~taken_reg & any_reg & (~want1 | two_reg | ~second_first);
  assign grant1 = want1 & ~taken_reg & any_reg & (~want0 | two_reg | second_first);
  assign page0 = lowest_reg;
  assign page1 = highest_reg;

  // Free list update
  assign take_mask = ({64{take0}} & (64'd1 << page0)) | ({64{take1}} & (64'd1 << page1));
  assign free_mask = ({64{drain_free}} & (64'd1 << drain_page)) | ({64{spill_free}} & (64'd1 << spill_page)) | ({64{release_free}} & (64'd1 << release_page));
  assign free_total = {1'b0, drain_free} + {1'b0, spill_free} + {1'b0, release_free};

  // Values above 64 act as 64
  assign water_mark = low_water[6] ? 7'd64 : low_water;

  // The count takes the pages one cycle late, which only delays the
  // low-water mark
  always @(posedge clk) begin
    if (clear) begin
      free_pages <= {64{1'b1}};
      free_count <= 7'd64;
      lowest_reg <= 6'd0;
      highest_reg <= 6'd0;
      any_reg <= 1'b0;
      two_reg <= 1'b0;
      taken_reg <= 1'b0;
      taken_total <= 2'd0;
      second_first <= 1'b0;
      below_reg <= 1'b0;
    end else begin
      free_pages <= (free_pages & ~take_mask) | free_mask;
      free_count <= free_count - {5'd0, taken_total} + {5'd0, free_total};
      lowest_reg <= lowest;
      highest_reg <= ~highest_reversed;
      any_reg <= any_free & reversed_found;
      two_reg <= two_free;
      taken_reg <= take0 | take1;
      taken_total <= {1'b0, take0} + {1'b0, take1};
      if (want0 & want1 & ~two_reg)
        second_first <= ~second_first;
      below_reg <= free_count < water_mark;
    end
  end

  assign below_low_water = below_reg;
  assign all_free = (free_count == 7'd64) & ~taken_reg;
  assign no_page = ~any_free;

  // Next-page links
  generate
    for (page = 0; page < 64; page = page + 1) begin : link
      localparam [5:0] PAGE = page;
      reg [5:0] next_page;
      always @(posedge clk) begin
        if (link_write1 & (link_from1 == PAGE))
          next_page <= link_to1;
        else if (link_write0 & (link_from0 == PAGE))
          next_page <= link_to0;
      end
      assign links[page*6 +: 6] = next_page;
    end
  endgenerate

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (64)
  ) u_drain_link (
    .data     (links),
    .index    (drain_link_page),
    .selected (drain_link_next)
  );

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (64)
  ) u_spill_link (
    .data     (links),
    .index    (spill_link_page),
    .selected (spill_link_next)
  );

  sor_index_mux #(
    .WIDTH (6),
    .COUNT (64)
  ) u_release_link (
    .data     (links),
    .index    (release_link_page),
    .selected (release_link_next)
  );

endmodule
