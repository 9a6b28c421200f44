// Tile of the uplink split converter: six antenna-carriers at two engine lanes.
module ulsc_tile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // INGRESS
  input  logic        din_valid,
  output logic        din_ready,
  input  logic [63:0] din_data,
  input  logic [3:0]  din_axc,
  input  logic [3:0]  din_sym,
  input  logic [3:0]  din_sf,
  input  logic        din_last,

  // DESCRIPTORS AND WEIGHTS
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [31:0] dsc_data,
  input  logic        dsc_first,
  input  logic        dsc_last,

  // EGRESS
  output logic        dout_valid,
  input  logic        dout_ready,
  output logic [63:0] dout_data,
  output logic        dout_first,
  output logic        dout_last,

  // RING
  input  logic [7:0]  rng_in_data,
  input  logic        rng_in_frame,
  output logic [7:0]  rng_out_data,
  output logic        rng_out_frame,

  // TEST
  input  logic        bist_start,
  output logic        bist_done,
  input  logic        mbist_mode,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int AXC_COUNT = 3 * LANES;

  logic                  mbist_active;
  logic [8:0]            carrier;

  logic                  fill_valid;
  logic [1:0]            fill_buffer;
  logic                  fill_write_enable;
  logic [1:0]            fill_write_buffer;
  logic [1:0]            fill_write_bank;
  logic [7:0]            fill_write_address;
  logic [63:0]           fill_write_data;
  logic                  job_valid;
  logic [1:0]            job_buffer;
  logic [3:0]            job_axc;
  logic [3:0]            job_sf;
  logic [3:0]            job_sym;
  logic                  job_n1536;

  logic                  cmd_valid;
  logic                  cmd_ready;
  logic                  cmd_idft;
  logic                  cmd_n1536;
  logic [6:0]            cmd_prb_start;
  logic [6:0]            cmd_prb_count;
  logic [3:0]            cmd_axc_local;
  logic                  cmd_weight_bank;
  logic                  done;
  logic [5:0]            done_exponent;
  logic                  engine_busy;
  logic                  work_valid;
  logic [1:0]            work_buffer;
  logic                  mem_rd_en;
  logic [1:0]            mem_rd_bank;
  logic [7:0]            mem_rd_addr;
  logic [255:0]          mem_rd_data;
  logic                  mem_wr_en;
  logic [1:0]            mem_wr_bank;
  logic [7:0]            mem_wr_addr;
  logic [63:0]           mem_wr_data;
  logic                  wt_rd_en;
  logic                  wt_rd_bank;
  logic [7:0]            wt_rd_addr;
  logic [127:0]          wt_rd_data;
  logic [LANES-1:0]      tbl_rd_en;
  logic [LANES*8-1:0]    tbl_rd_addr;
  logic [LANES*32-1:0]   tbl_rd_data;

  logic                  weight_valid;
  logic                  weight_ready;
  logic                  weight_start;
  logic [3:0]            weight_axc;
  logic                  weight_bank;
  logic [6:0]            weight_prb;
  logic [31:0]           weight_data;
  logic                  swap_valid;
  logic [3:0]            swap_axc;
  logic                  swap_bank;
  logic [7:0]            swap_symbol;
  logic                  take_valid;
  logic [3:0]            take_axc;
  logic [7:0]            take_symbol;
  logic                  retire_valid;
  logic [7:0]            retire_symbol;
  logic [AXC_COUNT-1:0]  current_bank;

  logic                  drain_valid;
  logic [1:0]            drain_buffer;
  logic                  drain_read_enable;
  logic [1:0]            drain_read_bank;
  logic [7:0]            drain_read_address;
  logic [255:0]          drain_read_data;
  logic                  header_valid;
  logic                  header_ready;
  logic [63:0]           header_data;
  logic [6:0]            header_prb_count;
  logic                  pair_valid;
  logic [63:0]           pair_data;
  logic                  prb_taken;

  logic                  tbl_wr_en;
  logic [7:0]            tbl_wr_addr;
  logic [31:0]           tbl_wr_data;
  logic [2*32-1:0]       table_rdata;

  logic [15:0]           bist_ce;
  logic [15:0]           bist_we;
  logic [7:0]            bist_addr;
  logic [127:0]          bist_wdata;
  logic [12*64-1:0]      data_rdata;
  logic [2*128-1:0]      weight_rdata;
  logic                  mbist_done;
  logic [15:0]           mbist_pass;
  logic [16*9-1:0]       mbist_fail_addr;

  logic                  ev_burst_ok;
  logic                  ev_burst_bad;
  logic                  ev_job_empty;
  logic                  ev_desc_stale;
  logic                  ev_desc_bad;
  logic                  ev_weight_drop;
  logic                  ev_desc_overflow;
  logic                  ev_section;
  logic [2:0]            buffers_busy;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // MBIST MODE
  // A static pin, which changes only in reset. The copy follows it in reset too, so the ports
  // are closed from the first cycle after the release.
  always_ff @(posedge clk) begin
    mbist_active <= mbist_mode;
  end

  // INGRESS
  tile_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_active(mbist_active),
    .carrier(carrier),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .din_data(din_data),
    .din_axc(din_axc),
    .din_sym(din_sym),
    .din_sf(din_sf),
    .din_last(din_last),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .write_enable(fill_write_enable),
    .write_buffer(fill_write_buffer),
    .write_bank(fill_write_bank),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .job_valid(job_valid),
    .job_buffer(job_buffer),
    .job_axc(job_axc),
    .job_sf(job_sf),
    .job_sym(job_sym),
    .job_n1536(job_n1536),
    .ev_burst_ok(ev_burst_ok),
    .ev_burst_bad(ev_burst_bad)
  );

  // SECTION SORTER
  section_sorter #(
    .LANES(LANES)
  ) u_sorter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .carrier(carrier),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .dsc_data(dsc_data),
    .dsc_first(dsc_first),
    .dsc_last(dsc_last),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .job_valid(job_valid),
    .job_buffer(job_buffer),
    .job_axc(job_axc),
    .job_sf(job_sf),
    .job_sym(job_sym),
    .job_n1536(job_n1536),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_idft(cmd_idft),
    .cmd_n1536(cmd_n1536),
    .cmd_prb_start(cmd_prb_start),
    .cmd_prb_count(cmd_prb_count),
    .cmd_axc_local(cmd_axc_local),
    .cmd_weight_bank(cmd_weight_bank),
    .done(done),
    .done_exponent(done_exponent),
    .work_valid(work_valid),
    .work_buffer(work_buffer),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_start(weight_start),
    .weight_axc(weight_axc),
    .weight_bank(weight_bank),
    .weight_prb(weight_prb),
    .weight_data(weight_data),
    .swap_valid(swap_valid),
    .swap_axc(swap_axc),
    .swap_bank(swap_bank),
    .swap_symbol(swap_symbol),
    .take_valid(take_valid),
    .take_axc(take_axc),
    .take_symbol(take_symbol),
    .retire_valid(retire_valid),
    .retire_symbol(retire_symbol),
    .current_bank(current_bank),
    .drain_valid(drain_valid),
    .drain_buffer(drain_buffer),
    .read_enable(drain_read_enable),
    .read_bank(drain_read_bank),
    .read_address(drain_read_address),
    .read_data(drain_read_data),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_data(header_data),
    .header_prb_count(header_prb_count),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .prb_taken(prb_taken),
    .buffers_busy(buffers_busy),
    .ev_job_empty(ev_job_empty),
    .ev_desc_stale(ev_desc_stale),
    .ev_desc_bad(ev_desc_bad),
    .ev_desc_overflow(ev_desc_overflow)
  );

  // ENGINE
  fft_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_idft(cmd_idft),
    .cmd_n1536(cmd_n1536),
    .cmd_prb_start(cmd_prb_start),
    .cmd_prb_count(cmd_prb_count),
    .cmd_axc_local(cmd_axc_local),
    .cmd_weight_bank(cmd_weight_bank),
    .done(done),
    .done_exponent(done_exponent),
    .mem_rd_en(mem_rd_en),
    .mem_rd_bank(mem_rd_bank),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_data(mem_rd_data),
    .mem_wr_en(mem_wr_en),
    .mem_wr_bank(mem_wr_bank),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .wt_rd_en(wt_rd_en),
    .wt_rd_bank(wt_rd_bank),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data),
    .tbl_rd_en(tbl_rd_en),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_data(tbl_rd_data)
  );

  // A job holds the engine from its FFT to its last inverse transform.
  assign engine_busy = work_valid || !cmd_ready;

  // SAMPLE BUFFERS
  tile_buffers u_buffers (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .work_valid(work_valid),
    .work_buffer(work_buffer),
    .drain_valid(drain_valid),
    .drain_buffer(drain_buffer),
    .fill_write_enable(fill_write_enable),
    .fill_write_buffer(fill_write_buffer),
    .fill_write_bank(fill_write_bank),
    .fill_write_address(fill_write_address),
    .fill_write_data(fill_write_data),
    .mem_rd_en(mem_rd_en),
    .mem_rd_bank(mem_rd_bank),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_data(mem_rd_data),
    .mem_wr_en(mem_wr_en),
    .mem_wr_bank(mem_wr_bank),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .drain_read_enable(drain_read_enable),
    .drain_read_bank(drain_read_bank),
    .drain_read_address(drain_read_address),
    .drain_read_data(drain_read_data),
    .bist_ce(bist_ce[11:0]),
    .bist_we(bist_we[11:0]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[63:0]),
    .bank_rdata(data_rdata)
  );

  // WEIGHTS
  weight_store #(
    .LANES(LANES)
  ) u_weights (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_start(weight_start),
    .weight_axc(weight_axc),
    .weight_bank(weight_bank),
    .weight_prb(weight_prb),
    .weight_data(weight_data),
    .swap_valid(swap_valid),
    .swap_axc(swap_axc),
    .swap_bank(swap_bank),
    .swap_symbol(swap_symbol),
    .take_valid(take_valid),
    .take_axc(take_axc),
    .take_symbol(take_symbol),
    .retire_valid(retire_valid),
    .retire_symbol(retire_symbol),
    .current_bank(current_bank),
    .wt_rd_en(wt_rd_en),
    .wt_rd_bank(wt_rd_bank),
    .wt_rd_addr(wt_rd_addr),
    .wt_rd_data(wt_rd_data),
    .bist_ce(bist_ce[13:12]),
    .bist_we(bist_we[13:12]),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bank_rdata(weight_rdata),
    .ev_weight_drop(ev_weight_drop)
  );

  // LANE TABLES
  // Ring writes reach the tables only while no job runs, so they never meet an engine read.
  for (genvar t = 0; t < 2; t++) begin : u_table
    logic       read;
    logic       enable;
    logic [7:0] address;

    assign read = (t < LANES) ? tbl_rd_en[t % LANES] : 1'b0;
    assign enable = tbl_wr_en || read;
    assign address = tbl_wr_en ? tbl_wr_addr : tbl_rd_addr[8*(t % LANES) +: 8];

    sram_256x32 u_sram (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .ce(enable),
      .we(tbl_wr_en),
      .addr(address),
      .wdata(tbl_wr_data),
      .bist_ce(bist_ce[14+t]),
      .bist_we(bist_we[14+t]),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata[31:0]),
      .rdata(table_rdata[32*t +: 32])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign tbl_rd_data[32*l +: 32] = table_rdata[32*(l % 2) +: 32];
  end

  // PACKER
  bfp_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_data(header_data),
    .header_prb_count(header_prb_count),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .prb_taken(prb_taken),
    .dout_valid(dout_valid),
    .dout_ready(dout_ready),
    .dout_data(dout_data),
    .dout_first(dout_first),
    .dout_last(dout_last),
    .ev_section(ev_section)
  );

  // RING NODE
  tile_ring_node #(
    .LANES(LANES)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .rng_in_data(rng_in_data),
    .rng_in_frame(rng_in_frame),
    .rng_out_data(rng_out_data),
    .rng_out_frame(rng_out_frame),
    .ev_burst_ok(ev_burst_ok),
    .ev_burst_bad(ev_burst_bad),
    .ev_job_empty(ev_job_empty),
    .ev_desc_stale(ev_desc_stale),
    .ev_desc_bad(ev_desc_bad),
    .ev_weight_drop(ev_weight_drop),
    .ev_desc_overflow(ev_desc_overflow),
    .ev_section(ev_section),
    .engine_busy(engine_busy),
    .buffers_busy(buffers_busy),
    .carrier(carrier),
    .tbl_wr_en(tbl_wr_en),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_fail_addr(mbist_fail_addr)
  );

  // MBIST
  tile_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .data_rdata(data_rdata),
    .weight_rdata(weight_rdata),
    .table_rdata(table_rdata),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_fail_addr(mbist_fail_addr)
  );

endmodule
