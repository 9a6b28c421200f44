// Two ring nodes from one reset, one with a free reset value of its read word.
module read_word_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    rng_in_data,
  input  logic          rng_in_frame,
  input  logic [7:0]    events,
  input  logic          engine_busy,
  input  logic [2:0]    buffers_busy,
  input  logic          mbist_done,
  input  logic [15:0]   mbist_pass,
  input  logic [143:0]  mbist_fail_addr
);

  logic [7:0]  ref_data;
  logic        ref_frame;
  logic [8:0]  ref_carrier;
  logic        ref_wr_en;
  logic [7:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic [7:0]  free_data;
  logic        free_frame;
  logic [8:0]  free_carrier;
  logic        free_wr_en;
  logic [7:0]  free_wr_addr;
  logic [31:0] free_wr_data;

  tile_ring_node u_reference (
    .clk, .rst_n, .rng_in_data, .rng_in_frame,
    .rng_out_data(ref_data), .rng_out_frame(ref_frame),
    .ev_burst_ok(events[0]), .ev_burst_bad(events[1]), .ev_job_empty(events[2]),
    .ev_desc_stale(events[3]), .ev_desc_bad(events[4]), .ev_weight_drop(events[5]),
    .ev_desc_overflow(events[6]), .ev_section(events[7]),
    .engine_busy, .buffers_busy,
    .carrier(ref_carrier), .tbl_wr_en(ref_wr_en), .tbl_wr_addr(ref_wr_addr), .tbl_wr_data(ref_wr_data),
    .mbist_done, .mbist_pass, .mbist_fail_addr
  );

  tile_ring_node_free u_free (
    .clk, .rst_n, .rng_in_data, .rng_in_frame,
    .rng_out_data(free_data), .rng_out_frame(free_frame),
    .ev_burst_ok(events[0]), .ev_burst_bad(events[1]), .ev_job_empty(events[2]),
    .ev_desc_stale(events[3]), .ev_desc_bad(events[4]), .ev_weight_drop(events[5]),
    .ev_desc_overflow(events[6]), .ev_section(events[7]),
    .engine_busy, .buffers_busy,
    .carrier(free_carrier), .tbl_wr_en(free_wr_en), .tbl_wr_addr(free_wr_addr), .tbl_wr_data(free_wr_data),
    .mbist_done, .mbist_pass, .mbist_fail_addr
  );

  // COMPARISON AFTER THE FIRST RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (free_data == ref_data);
      assert (free_frame == ref_frame);
      assert (free_carrier == ref_carrier);
      assert (free_wr_en == ref_wr_en);
      assert (free_wr_addr == ref_wr_addr);
      assert (free_wr_data == ref_wr_data);
    end
  end

endmodule
