// Block-floating-point packer and tile egress register.
module bfp_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_active,

  // SECTIONS
  input  logic        header_valid,
  output logic        header_ready,
  input  logic [63:0] header_data,
  input  logic [6:0]  header_prb_count,
  input  logic        pair_valid,
  input  logic [63:0] pair_data,
  output logic        prb_taken,      // a block has left, so a PRB fits again

  // PORT
  output logic        dout_valid,
  input  logic        dout_ready,
  output logic [63:0] dout_data,
  output logic        dout_first,
  output logic        dout_last,

  output logic        ev_section
);

  logic [5:0][63:0] slot;      // packed, since Yosys drops a memory with gated write clocks
  logic [2:0]   slot_count;
  logic [2:0]   slot_index;
  logic [5:0]   slot_write;
  logic [5:0]   slot_clk;
  logic         collect_full;   // six pairs wait for the block register
  logic [6:0]   magnitude;      // bits 14 to 8 of every component, sign removed
  logic [6:0]   pair_magnitude;
  logic [2:0]   exponent;
  logic [383:0] components;
  logic [215:0] mantissas;
  logic         block_load;
  logic         block_clk;

  logic         active;
  logic         header_pending;
  logic [63:0]  header_word;    // taken with the handshake, since the reader moves on
  logic         header_load;
  logic         header_clk;
  logic [6:0]   prbs_left;      // blocks not yet loaded
  logic [223:0] block;
  logic         block_valid;
  logic         block_odd;
  logic         block_final;
  logic [1:0]   beat;
  logic [31:0]  leftover;
  logic         tail_pending;

  logic         core_valid;
  logic         core_ready;
  logic [65:0]  core_word;
  logic         push;
  logic         block_done;

  logic         out_valid;
  logic [65:0]  out_word;
  logic         skid_valid;
  logic [65:0]  skid_word;
  logic         port_ready;
  logic         main_free;

  // sign-removed bits 14 to 8 of a 16-bit component
  function automatic logic [6:0] high_bits(input logic [15:0] value);
    logic [15:0] folded;
    folded = value ^ {16{value[15]}};
    high_bits = folded[14:8];
  endfunction

  // COLLECT
  // The first pair of the next PRB may come in the cycle the block register takes the six.
  // The reader's credits keep it from coming earlier.
  always_comb begin
    pair_magnitude = '0;
    for (int c = 0; c < 4; c++) begin
      pair_magnitude = pair_magnitude | high_bits(pair_data[16*c +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      collect_full <= 1'b0;
      magnitude <= '0;
    end else begin
      if (block_load) begin
        collect_full <= 1'b0;
        slot_count <= 3'(pair_valid);
        magnitude <= pair_valid ? pair_magnitude : 7'd0;
      end else if (pair_valid) begin
        slot_count <= slot_count + 3'd1;
        collect_full <= slot_count == 3'd5;
        magnitude <= magnitude | pair_magnitude;
      end
    end
  end

  assign slot_index = block_load ? 3'd0 : slot_count;

  // Each slot sits behind a clock gate that opens for its write, so its flops need no hold
  // multiplexer. Scan opens every gate.
  for (genvar s = 0; s < 6; s++) begin : g_slot
    assign slot_write[s] = pair_valid && (slot_index == 3'(s));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot[s] <= pair_data;
    end
  end

  // EXPONENT AND MANTISSAS
  // e is the least shift that brings all 24 components into -256 to 255.
  always_comb begin
    exponent = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (magnitude[k]) begin
        exponent = 3'(k + 1);
      end
    end
  end

  assign components = {slot[5], slot[4], slot[3], slot[2], slot[1], slot[0]};

  always_comb begin
    for (int c = 0; c < 24; c++) begin
      logic [15:0] shifted;
      shifted = $signed(components[16*c +: 16]) >>> exponent;
      mantissas[215 - 9*c -: 9] = shifted[8:0];
    end
  end

  assign block_load = collect_full && (!block_valid || block_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_taken <= 1'b0;
    end else begin
      prb_taken <= block_done;
    end
  end

  // BEATS
  // An even block leaves its last 32 bits for the first beat of the next one.
  always_comb begin
    core_valid = 1'b0;
    core_word = '0;
    if (header_pending) begin
      core_valid = 1'b1;
      core_word = {1'b1, 1'b0, header_word};
    end else if (block_valid) begin
      core_valid = 1'b1;
      if (!block_odd) begin
        case (beat)
          2'd0: core_word = {2'b00, block[223:160]};
          2'd1: core_word = {2'b00, block[159:96]};
          default: core_word = {2'b00, block[95:32]};
        endcase
      end else begin
        case (beat)
          2'd0: core_word = {2'b00, leftover, block[223:192]};
          2'd1: core_word = {2'b00, block[191:128]};
          2'd2: core_word = {2'b00, block[127:64]};
          default: core_word = {1'b0, block_final, block[63:0]};
        endcase
      end
    end else if (tail_pending) begin
      core_valid = 1'b1;
      core_word = {2'b01, leftover, 32'd0};
    end
  end

  assign push = core_valid && core_ready;
  assign block_done = push && !header_pending && block_valid && (beat == (block_odd ? 2'd3 : 2'd2));
  assign header_ready = !active;
  assign header_load = header_valid && header_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      prbs_left <= '0;
      block_valid <= 1'b0;
      block_odd <= 1'b0;
      block_final <= 1'b0;
      beat <= '0;
      tail_pending <= 1'b0;
      leftover <= '0;
    end else begin
      if (header_load) begin
        active <= 1'b1;
        header_pending <= 1'b1;
        prbs_left <= header_prb_count;
        block_odd <= 1'b1;
      end
      if (push && header_pending) begin
        header_pending <= 1'b0;
      end
      if (push && !header_pending && block_valid) begin
        beat <= beat + 2'd1;
      end
      if (block_done) begin
        block_valid <= 1'b0;
        beat <= '0;
        if (!block_odd) begin
          leftover <= block[31:0];
          tail_pending <= block_final;
        end else if (block_final) begin
          active <= 1'b0;
        end
      end
      if (push && !header_pending && !block_valid && tail_pending) begin
        tail_pending <= 1'b0;
        active <= 1'b0;
      end
      if (block_load) begin
        block_valid <= 1'b1;
        block_odd <= !block_odd;
        block_final <= prbs_left == 7'd1;
        prbs_left <= prbs_left - 7'd1;
      end
    end
  end

  // gated like the slots
  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_word <= header_data;
  end

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= {5'd0, exponent, mantissas};
  end

  // OUTPUT REGISTER
  // Registered valid and ready with a skid register, so dout_ready stays at the flops.
  assign port_ready = dout_ready && !mbist_active;
  assign main_free = !out_valid || port_ready;
  assign core_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
      skid_valid <= 1'b0;
      skid_word <= '0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || push;
        if (skid_valid || push) begin
          out_word <= skid_valid ? skid_word : core_word;
        end
      end
      if (!main_free && push) begin
        skid_valid <= 1'b1;
        skid_word <= core_word;
      end else if (main_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  assign dout_valid = out_valid && !mbist_active;
  assign dout_data = out_word[63:0];
  assign dout_last = out_word[64];
  assign dout_first = out_word[65];

  // SECTION EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_section <= 1'b0;
    end else begin
      ev_section <= dout_valid && dout_ready && dout_last;
    end
  end

endmodule
