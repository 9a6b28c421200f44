// ULSC subsystem top: spine logic and the eight tiles.
module ulsc_top (
  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [5:0]   in_axc,
  input  logic [3:0]   in_sym,
  input  logic [3:0]   in_sf,
  input  logic         in_last,

  // CONTROL
  input  logic         ctl_valid,
  output logic         ctl_ready,
  input  logic [31:0]  ctl_data,
  input  logic         ctl_first,
  input  logic         ctl_last,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [63:0]  eg_data,
  output logic         eg_first,
  output logic         eg_last,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  // resets
  logic         core_rst_n;
  logic         ring_rst_sync_n;
  logic         core_rst_ring_n;
  logic         ring_rst_core_n;
  logic         spine_rst_n;
  logic [3:0]   pair_rst_n;
  logic         port_enable;

  // tile ingress
  logic [7:0]   din_valid;
  logic [7:0]   din_ready;
  logic [511:0] din_data;
  logic [31:0]  din_axc;
  logic [31:0]  din_sym;
  logic [31:0]  din_sf;
  logic [7:0]   din_last;

  // port beats
  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic [2:0]   beat_tile;
  logic [3:0]   beat_axc;
  logic [3:0]   beat_sym;
  logic [3:0]   beat_sf;
  logic         beat_last;

  // tile descriptors
  logic [7:0]   dsc_valid;
  logic [7:0]   dsc_ready;
  logic [255:0] dsc_data;
  logic [7:0]   dsc_first;
  logic [7:0]   dsc_last;

  // tile egress
  logic [7:0]   dout_valid;
  logic [7:0]   dout_ready;
  logic [511:0] dout_data;
  logic [7:0]   dout_first;
  logic [7:0]   dout_last;

  // ring bridge to ring master
  logic         req_valid;
  logic         req_write;
  logic         req_broadcast;
  logic [3:0]   req_node;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic [1:0]   rsp_status;
  logic [31:0]  rsp_rdata;

  // internal ring, entry t feeds tile t
  logic [7:0]   rng_data [9];
  logic [8:0]   rng_frame;
  logic [7:0]   rng_return_data;
  logic         rng_return_frame;

  // MBIST
  logic         mbist_start;
  logic         mbist_running;
  logic         mbist_done;
  logic [15:0]  mbist_cycles;
  logic [7:0]   bist_start;
  logic [7:0]   bist_done;

  // events
  logic         ev_bad_tag;
  logic         ev_ctl_bad;
  logic         ev_burst;
  logic         ev_section;

  // RESETS
  reset_sync u_reset_sync (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_rst_core_n(ring_rst_core_n)
  );

  reset_dist u_reset_dist (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .spine_rst_n(spine_rst_n),
    .pair_rst_n(pair_rst_n),
    .port_enable(port_enable)
  );

  // INGRESS
  ingress_port u_ingress_port (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(port_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_axc(in_axc),
    .in_sym(in_sym),
    .in_sf(in_sf),
    .in_last(in_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_tile(beat_tile),
    .beat_axc(beat_axc),
    .beat_sym(beat_sym),
    .beat_sf(beat_sf),
    .beat_last(beat_last),
    .ev_bad_tag(ev_bad_tag)
  );

  ingress_dist u_ingress_dist (
    .clk(clk),
    .rst_n(spine_rst_n),
    .pair_rst_n(pair_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_tile(beat_tile),
    .beat_axc(beat_axc),
    .beat_sym(beat_sym),
    .beat_sf(beat_sf),
    .beat_last(beat_last),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .din_data(din_data),
    .din_axc(din_axc),
    .din_sym(din_sym),
    .din_sf(din_sf),
    .din_last(din_last),
    .ev_burst(ev_burst)
  );

  // CONTROL
  ctl_parser u_ctl_parser (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(port_enable),
    .pair_rst_n(pair_rst_n),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_data(ctl_data),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .dsc_data(dsc_data),
    .dsc_first(dsc_first),
    .dsc_last(dsc_last),
    .ev_ctl_bad(ev_ctl_bad)
  );

  // EGRESS
  egress_merge u_egress_merge (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(port_enable),
    .pair_rst_n(pair_rst_n),
    .dout_valid(dout_valid),
    .dout_ready(dout_ready),
    .dout_data(dout_data),
    .dout_first(dout_first),
    .dout_last(dout_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .ev_section(ev_section)
  );

  // REGISTER RING
  ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_core_n(ring_rst_core_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_broadcast(req_broadcast),
    .req_node(req_node),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

  ring_master u_ring_master (
    .clk(clk),
    .rst_n(spine_rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_broadcast(req_broadcast),
    .req_node(req_node),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata),
    .rng_out_data(rng_data[0]),
    .rng_out_frame(rng_frame[0]),
    .rng_in_data(rng_return_data),
    .rng_in_frame(rng_return_frame),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_cycles(mbist_cycles),
    .ev_bad_tag(ev_bad_tag),
    .ev_ctl_bad(ev_ctl_bad),
    .ev_burst(ev_burst),
    .ev_section(ev_section)
  );

  // The ring returns from the south pair to the north end, so it takes a stage halfway.
  ring_station u_ring_return (
    .clk(clk),
    .rst_n(spine_rst_n),
    .in_data(rng_data[8]),
    .in_frame(rng_frame[8]),
    .out_data(rng_return_data),
    .out_frame(rng_return_frame)
  );

  // MBIST
  mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(spine_rst_n),
    .start(mbist_start),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .running(mbist_running),
    .done(mbist_done),
    .cycles(mbist_cycles)
  );

  // TILES
  // Pair p holds tiles 2p (west) and 2p+1 (east), pair 0 at the north end.
  ulsc_tile u_tile0 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .din_valid(din_valid[0]),
    .din_ready(din_ready[0]),
    .din_data(din_data[63:0]),
    .din_axc(din_axc[3:0]),
    .din_sym(din_sym[3:0]),
    .din_sf(din_sf[3:0]),
    .din_last(din_last[0]),
    .dsc_valid(dsc_valid[0]),
    .dsc_ready(dsc_ready[0]),
    .dsc_data(dsc_data[31:0]),
    .dsc_first(dsc_first[0]),
    .dsc_last(dsc_last[0]),
    .dout_valid(dout_valid[0]),
    .dout_ready(dout_ready[0]),
    .dout_data(dout_data[63:0]),
    .dout_first(dout_first[0]),
    .dout_last(dout_last[0]),
    .rng_in_data(rng_data[0]),
    .rng_in_frame(rng_frame[0]),
    .rng_out_data(rng_data[1]),
    .rng_out_frame(rng_frame[1]),
    .bist_start(bist_start[0]),
    .bist_done(bist_done[0]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:8]),
    .scan_out(scan_out[23:8])
  );

  ulsc_tile u_tile1 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .din_valid(din_valid[1]),
    .din_ready(din_ready[1]),
    .din_data(din_data[127:64]),
    .din_axc(din_axc[7:4]),
    .din_sym(din_sym[7:4]),
    .din_sf(din_sf[7:4]),
    .din_last(din_last[1]),
    .dsc_valid(dsc_valid[1]),
    .dsc_ready(dsc_ready[1]),
    .dsc_data(dsc_data[63:32]),
    .dsc_first(dsc_first[1]),
    .dsc_last(dsc_last[1]),
    .dout_valid(dout_valid[1]),
    .dout_ready(dout_ready[1]),
    .dout_data(dout_data[127:64]),
    .dout_first(dout_first[1]),
    .dout_last(dout_last[1]),
    .rng_in_data(rng_data[1]),
    .rng_in_frame(rng_frame[1]),
    .rng_out_data(rng_data[2]),
    .rng_out_frame(rng_frame[2]),
    .bist_start(bist_start[1]),
    .bist_done(bist_done[1]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:24]),
    .scan_out(scan_out[39:24])
  );

  ulsc_tile u_tile2 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .din_valid(din_valid[2]),
    .din_ready(din_ready[2]),
    .din_data(din_data[191:128]),
    .din_axc(din_axc[11:8]),
    .din_sym(din_sym[11:8]),
    .din_sf(din_sf[11:8]),
    .din_last(din_last[2]),
    .dsc_valid(dsc_valid[2]),
    .dsc_ready(dsc_ready[2]),
    .dsc_data(dsc_data[95:64]),
    .dsc_first(dsc_first[2]),
    .dsc_last(dsc_last[2]),
    .dout_valid(dout_valid[2]),
    .dout_ready(dout_ready[2]),
    .dout_data(dout_data[191:128]),
    .dout_first(dout_first[2]),
    .dout_last(dout_last[2]),
    .rng_in_data(rng_data[2]),
    .rng_in_frame(rng_frame[2]),
    .rng_out_data(rng_data[3]),
    .rng_out_frame(rng_frame[3]),
    .bist_start(bist_start[2]),
    .bist_done(bist_done[2]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[55:40]),
    .scan_out(scan_out[55:40])
  );

  ulsc_tile u_tile3 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .din_valid(din_valid[3]),
    .din_ready(din_ready[3]),
    .din_data(din_data[255:192]),
    .din_axc(din_axc[15:12]),
    .din_sym(din_sym[15:12]),
    .din_sf(din_sf[15:12]),
    .din_last(din_last[3]),
    .dsc_valid(dsc_valid[3]),
    .dsc_ready(dsc_ready[3]),
    .dsc_data(dsc_data[127:96]),
    .dsc_first(dsc_first[3]),
    .dsc_last(dsc_last[3]),
    .dout_valid(dout_valid[3]),
    .dout_ready(dout_ready[3]),
    .dout_data(dout_data[255:192]),
    .dout_first(dout_first[3]),
    .dout_last(dout_last[3]),
    .rng_in_data(rng_data[3]),
    .rng_in_frame(rng_frame[3]),
    .rng_out_data(rng_data[4]),
    .rng_out_frame(rng_frame[4]),
    .bist_start(bist_start[3]),
    .bist_done(bist_done[3]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[71:56]),
    .scan_out(scan_out[71:56])
  );

  ulsc_tile u_tile4 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .din_valid(din_valid[4]),
    .din_ready(din_ready[4]),
    .din_data(din_data[319:256]),
    .din_axc(din_axc[19:16]),
    .din_sym(din_sym[19:16]),
    .din_sf(din_sf[19:16]),
    .din_last(din_last[4]),
    .dsc_valid(dsc_valid[4]),
    .dsc_ready(dsc_ready[4]),
    .dsc_data(dsc_data[159:128]),
    .dsc_first(dsc_first[4]),
    .dsc_last(dsc_last[4]),
    .dout_valid(dout_valid[4]),
    .dout_ready(dout_ready[4]),
    .dout_data(dout_data[319:256]),
    .dout_first(dout_first[4]),
    .dout_last(dout_last[4]),
    .rng_in_data(rng_data[4]),
    .rng_in_frame(rng_frame[4]),
    .rng_out_data(rng_data[5]),
    .rng_out_frame(rng_frame[5]),
    .bist_start(bist_start[4]),
    .bist_done(bist_done[4]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[87:72]),
    .scan_out(scan_out[87:72])
  );

  ulsc_tile u_tile5 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .din_valid(din_valid[5]),
    .din_ready(din_ready[5]),
    .din_data(din_data[383:320]),
    .din_axc(din_axc[23:20]),
    .din_sym(din_sym[23:20]),
    .din_sf(din_sf[23:20]),
    .din_last(din_last[5]),
    .dsc_valid(dsc_valid[5]),
    .dsc_ready(dsc_ready[5]),
    .dsc_data(dsc_data[191:160]),
    .dsc_first(dsc_first[5]),
    .dsc_last(dsc_last[5]),
    .dout_valid(dout_valid[5]),
    .dout_ready(dout_ready[5]),
    .dout_data(dout_data[383:320]),
    .dout_first(dout_first[5]),
    .dout_last(dout_last[5]),
    .rng_in_data(rng_data[5]),
    .rng_in_frame(rng_frame[5]),
    .rng_out_data(rng_data[6]),
    .rng_out_frame(rng_frame[6]),
    .bist_start(bist_start[5]),
    .bist_done(bist_done[5]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[103:88]),
    .scan_out(scan_out[103:88])
  );

  ulsc_tile u_tile6 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .din_valid(din_valid[6]),
    .din_ready(din_ready[6]),
    .din_data(din_data[447:384]),
    .din_axc(din_axc[27:24]),
    .din_sym(din_sym[27:24]),
    .din_sf(din_sf[27:24]),
    .din_last(din_last[6]),
    .dsc_valid(dsc_valid[6]),
    .dsc_ready(dsc_ready[6]),
    .dsc_data(dsc_data[223:192]),
    .dsc_first(dsc_first[6]),
    .dsc_last(dsc_last[6]),
    .dout_valid(dout_valid[6]),
    .dout_ready(dout_ready[6]),
    .dout_data(dout_data[447:384]),
    .dout_first(dout_first[6]),
    .dout_last(dout_last[6]),
    .rng_in_data(rng_data[6]),
    .rng_in_frame(rng_frame[6]),
    .rng_out_data(rng_data[7]),
    .rng_out_frame(rng_frame[7]),
    .bist_start(bist_start[6]),
    .bist_done(bist_done[6]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[119:104]),
    .scan_out(scan_out[119:104])
  );

  ulsc_tile u_tile7 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .din_valid(din_valid[7]),
    .din_ready(din_ready[7]),
    .din_data(din_data[511:448]),
    .din_axc(din_axc[31:28]),
    .din_sym(din_sym[31:28]),
    .din_sf(din_sf[31:28]),
    .din_last(din_last[7]),
    .dsc_valid(dsc_valid[7]),
    .dsc_ready(dsc_ready[7]),
    .dsc_data(dsc_data[255:224]),
    .dsc_first(dsc_first[7]),
    .dsc_last(dsc_last[7]),
    .dout_valid(dout_valid[7]),
    .dout_ready(dout_ready[7]),
    .dout_data(dout_data[511:448]),
    .dout_first(dout_first[7]),
    .dout_last(dout_last[7]),
    .rng_in_data(rng_data[7]),
    .rng_in_frame(rng_frame[7]),
    .rng_out_data(rng_data[8]),
    .rng_out_frame(rng_frame[8]),
    .bist_start(bist_start[7]),
    .bist_done(bist_done[7]),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[135:120]),
    .scan_out(scan_out[135:120])
  );

  // SPINE SCAN CHAINS
  // Scan insertion stitches these chains later.
  assign scan_out[7:0] = '0;

endmodule
