// Transform engine of a tile: FFT with half-subcarrier rotation and per-section inverse DFT.
module fft_engine
  import engine_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_idft,
  input  logic cmd_n1536,
  input  logic [6:0] cmd_prb_start,
  input  logic [6:0] cmd_prb_count,
  input  logic [3:0] cmd_axc_local,
  input  logic cmd_weight_bank,
  output logic done,
  output logic [5:0] done_exponent,
  output logic mem_rd_en,
  output logic [1:0] mem_rd_bank,
  output logic [7:0] mem_rd_addr,
  input  logic [4*64-1:0] mem_rd_data,
  output logic mem_wr_en,
  output logic [1:0] mem_wr_bank,
  output logic [7:0] mem_wr_addr,
  output logic [63:0] mem_wr_data,
  output logic wt_rd_en,
  output logic wt_rd_bank,
  output logic [7:0] wt_rd_addr,
  input  logic [127:0] wt_rd_data,
  output logic [LANES-1:0] tbl_rd_en,
  output logic [LANES*8-1:0] tbl_rd_addr,
  input  logic [LANES*32-1:0] tbl_rd_data
);

  // COMMAND
  logic busy;
  logic accept;
  logic job_idft;
  logic job_weight_bank;

  assign cmd_ready = rst_n && !busy;
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      job_idft <= cmd_idft;
      job_weight_bank <= cmd_weight_bank;
    end
  end

  // ADDRESS GENERATOR
  logic advance;
  logic [11:0] exponent;
  logic exponent_rotation;
  logic exponent_cross;
  logic [39:0] phase_step;
  logic issue_valid;
  element_tag_t issue_tag;
  logic issue_first_pass;
  logic issue_last_job;
  logic [7:0] issue_weight_address;
  logic [1:0] issue_weight_select;
  logic next_valid;
  logic [1:0] next_bank;

  engine_address #(
    .LANES(LANES)
  ) u_address (
    .clk,
    .rst_n,
    .start(accept),
    .idft(cmd_idft),
    .n1536(cmd_n1536),
    .prb_start(cmd_prb_start),
    .prb_count(cmd_prb_count),
    .axc_local(cmd_axc_local),
    .advance,
    .exponent,
    .exponent_rotation,
    .exponent_cross,
    .phase_step,
    .issue_valid,
    .issue_tag,
    .issue_first_pass,
    .issue_last_job,
    .issue_weight_address,
    .issue_weight_select,
    .next_valid,
    .next_bank
  );

  // ISSUE CONTROL
  // A pass reads only after every write of the previous pass, and its first read fixes the
  // pass shift from the headroom of what that pass wrote. The second read of a word (one lane)
  // is not counted in flight.
  logic [5:0] inflight;
  logic drained;                         // nothing in flight, registered
  logic counted_read;
  logic barrier;
  logic read_valid;
  logic read_blocked;
  logic read_issue;
  logic write;
  logic [9:0] write_location;
  logic [63:0] write_data;

  assign barrier = issue_first_pass && !drained;
  assign read_valid = issue_valid && !barrier;
  assign read_issue = read_valid && !read_blocked;
  // Same as !issue_valid || read_issue. The enable reaches every register of the address
  // pipeline, and in tile run 58 it failed by 56.1 ps at global route from issue_valid through
  // read_valid and the queue's slot selection.
  assign advance = !issue_valid || !(barrier || read_blocked);
  assign counted_read = read_issue && !issue_tag.lane;

  // MEMORY REQUESTS
  // Every request leaves from a register, so the wires to the macros have a whole cycle. A read
  // and a write decided in one cycle go out together in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_en <= 1'b0;
      mem_wr_en <= 1'b0;
      wt_rd_en <= 1'b0;
    end else begin
      mem_rd_en <= read_issue;
      mem_wr_en <= write;
      wt_rd_en <= read_issue && job_idft && issue_tag.kind == KIND_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    mem_rd_bank <= issue_tag.bank;
    mem_rd_addr <= issue_tag.address;
    mem_wr_bank <= write_location[9:8];
    mem_wr_addr <= write_location[7:0];
    mem_wr_data <= write_data;
    wt_rd_bank <= job_weight_bank;
    wt_rd_addr <= issue_weight_address;
  end

  // PASS STATE AND BLOCK FLOATING POINT
  logic job_first_pass;
  logic issued_all;
  logic [2:0] pass_radix;
  logic pass_cross;
  logic [2:0] pass_shift;
  logic [14:0] magnitude;
  logic [3:0] buffer_headroom;
  logic [3:0] input_headroom;
  logic [2:0] guard;
  logic [2:0] next_shift;
  logic [5:0] exponent_total;
  logic finishing;
  logic [3:0] final_headroom;

  assign input_headroom = job_first_pass ? (job_idft ? buffer_headroom : 4'd0) : headroom(magnitude);
  assign guard = guard_bits(issue_tag.kind, job_idft, issue_tag.radix);
  assign next_shift = ({1'b0, guard} > input_headroom) ? 3'(guard - input_headroom[2:0]) : 3'd0;
  assign finishing = busy && issued_all && write && inflight == 6'd1;

  // The last write goes out in the cycle after its decision, and done comes a cycle later.
  logic finished;
  assign final_headroom = headroom(magnitude);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      inflight <= '0;
      drained <= 1'b1;
      issued_all <= 1'b0;
      job_first_pass <= 1'b0;
      buffer_headroom <= '0;
      done_exponent <= '0;
      exponent_total <= '0;
      pass_radix <= 3'd2;
      pass_cross <= 1'b0;
      pass_shift <= '0;
      magnitude <= '0;
    end else begin
      finished <= finishing;
      done <= finished;
      inflight <= inflight + 6'(counted_read) - 6'(write);
      // The flag is formed from the present count, not the new one, to keep the read and write
      // decisions off a compare of the sum.
      drained <= (drained && counted_read == write) || (inflight == 6'd1 && !counted_read && write);
      if (accept) begin
        busy <= 1'b1;
        issued_all <= 1'b0;
        job_first_pass <= 1'b1;
        exponent_total <= '0;
      end else if (finished) begin
        busy <= 1'b0;
        done_exponent <= exponent_total;
      end
      if (read_issue && issue_last_job) begin
        issued_all <= 1'b1;
      end
      if (read_issue && issue_first_pass) begin
        job_first_pass <= 1'b0;
        pass_radix <= issue_tag.radix;
        pass_cross <= issue_tag.kind == KIND_CROSS;
        pass_shift <= next_shift;
        exponent_total <= exponent_total + 6'(next_shift);
        magnitude <= '0;
      end else if (write) begin
        magnitude <= magnitude | magnitude_of(write_data);
      end
      if (done) begin
        buffer_headroom <= (job_idft && buffer_headroom < final_headroom) ? buffer_headroom : final_headroom;
      end
    end
  end

  function automatic logic [14:0] magnitude_of(input logic [63:0] word);
    logic [14:0] bits;
    bits = '0;
    for (int part = 0; part < 4; part++) begin
      bits = bits | (word[16*part+15] ? ~word[16*part +: 15] : word[16*part +: 15]);
    end
    return bits;
  endfunction

  // READ PIPELINE TAGS
  // Stage n holds the element decided n cycles earlier; its read goes out at stage 1.
  logic [8:1] tag_valid;
  element_tag_t tag [1:8];
  logic [1:0] weight_select [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[7:1], read_issue};
    end
  end

  element_tag_t tag_2;
  element_tag_t tag_3;
  element_tag_t tag_8;

  assign tag_2 = tag[2];
  assign tag_3 = tag[3];
  assign tag_8 = tag[8];

  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    for (int stage = 2; stage < 9; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
    weight_select[1] <= issue_weight_select;
    weight_select[2] <= weight_select[1];
    weight_select[3] <= weight_select[2];
  end

  // INPUT REGISTER, BANK SELECTED
  logic [63:0] word_3;
  logic [63:0] word_4;
  logic [63:0] word_5;

  always_ff @(posedge clk) begin
    word_3 <= mem_rd_data[64*tag_2.bank +: 64];
    word_4 <= word_3;
    word_5 <= word_4;
  end

  // WEIGHT COEFFICIENT
  // The twiddle generators take it in place of the twiddle at their output register.
  logic [31:0] weight_4;
  logic use_weight_4;
  logic signed [17:0] weight_real_4;
  logic signed [17:0] weight_imag_4;

  always_ff @(posedge clk) begin
    weight_4 <= wt_rd_data[32*weight_select[3] +: 32];
    use_weight_4 <= job_idft && tag_3.kind == KIND_FIRST;
  end

  assign weight_real_4 = {weight_4[15:0], 2'b00};
  assign weight_imag_4 = {weight_4[31:16], 2'b00};

  // LANES: TWIDDLE, MULTIPLIER, GATHER
  // Lane 0 holds the even and lane 1 the odd samples of every word. The cross pass feeds the
  // butterfly with both samples of the first word, then with both of the second. With one lane,
  // every word is read twice and one twiddle generator and multiplier take lane 0's sample on the
  // first read and lane 1's on the second.
  localparam int GENERATORS = (LANES == 1) ? 1 : 2;

  logic table_read;
  logic launch;
  logic [2:0] gather_element;
  logic signed [17:0] twiddle_real [GENERATORS];
  logic signed [17:0] twiddle_imag [GENERATORS];
  logic signed [PRODUCT_WIDTH-1:0] slot_real [2][5];
  logic signed [PRODUCT_WIDTH-1:0] slot_imag [2][5];
  logic signed [PRODUCT_WIDTH-1:0] live_real [2];
  logic signed [PRODUCT_WIDTH-1:0] live_imag [2];
  logic [1:0] live_own;
  logic [2:0] gather_slot;

  assign table_read = read_issue && !(job_idft && issue_tag.kind == KIND_FIRST);
  assign launch = tag_valid[8] && tag_8.last_element;
  assign gather_element = tag_8.element;
  assign gather_slot = slot_of(gather_element, tag_8.radix);

  logic [27:0] phase [GENERATORS];

  twiddle_phase #(
    .GENERATORS(GENERATORS)
  ) u_phase (
    .clk,
    .advance,
    .exponent,
    .rotation(exponent_rotation),
    .cross_pass(exponent_cross),
    .phase_step,
    .phase
  );

  for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_twiddle
    twiddle_gen u_twiddle (
      .clk,
      .rst_n,
      .advance,
      .phase(phase[generator]),
      .issue(table_read),
      .table_read(tbl_rd_en[generator]),
      .table_address(tbl_rd_addr[8*generator +: 8]),
      .table_data(tbl_rd_data[32*generator +: 32]),
      .use_weight(use_weight_4),
      .weight_real(weight_real_4),
      .weight_imag(weight_imag_4),
      .coefficient_real(twiddle_real[generator]),
      .coefficient_imag(twiddle_imag[generator])
    );
  end

  // A third table port has no word to serve: the work buffer moves one word a cycle.
  if (LANES > 2) begin : g_idle_tables
    assign tbl_rd_en[LANES-1:2] = '0;
    assign tbl_rd_addr[LANES*8-1:16] = '0;
  end

  for (genvar lane = 0; lane < GENERATORS; lane++) begin : g_lane
    logic signed [17:0] cosine_5;
    logic signed [17:0] sine_5;
    logic signed [15:0] sample_real_5;
    logic signed [15:0] sample_imag_5;
    logic signed [17:0] cosine;
    logic signed [17:0] sine;
    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imag;
    logic signed [PRODUCT_WIDTH-1:0] product_real;
    logic signed [PRODUCT_WIDTH-1:0] product_imag;
    logic sample_lane;
    logic target_lane;

    if (LANES == 1) begin : g_serial
      element_tag_t tag_5;

      assign tag_5 = tag[5];
      assign sample_lane = tag_5.lane;
      assign target_lane = tag_8.lane;
      assign cosine_5 = twiddle_real[0];
      assign sine_5 = twiddle_imag[0];
    end else begin : g_parallel
      assign sample_lane = 1'(lane);
      assign target_lane = 1'(lane);
      assign cosine_5 = twiddle_real[lane];
      assign sine_5 = twiddle_imag[lane];
    end

    assign sample_real_5 = sample_lane ? word_5[47:32] : word_5[15:0];
    assign sample_imag_5 = sample_lane ? word_5[63:48] : word_5[31:16];

    // The coefficient is registered again beside the multiplier, and the sample with it. The
    // generators sit beside their tables across the middle macro column, and their wire to the
    // multiplier failed setup by 129.0 ps at global route (tile run 58).
    always_ff @(posedge clk) begin
      cosine <= cosine_5;
      sine <= sine_5;
      sample_real <= sample_real_5;
      sample_imag <= sample_imag_5;
    end

    complex_multiplier u_multiplier (
      .clk,
      .sample_real,
      .sample_imag,
      .coefficient_real(cosine),
      .coefficient_imag(sine),
      .product_real,
      .product_imag
    );

    always_ff @(posedge clk) begin
      if (tag_valid[8]) begin
        slot_real[target_lane][gather_slot] <= product_real;
        slot_imag[target_lane][gather_slot] <= product_imag;
      end
    end

    if (LANES == 1) begin : g_serial_live
      assign live_real[0] = product_real;
      assign live_imag[0] = product_imag;
      assign live_real[1] = product_real;
      assign live_imag[1] = product_imag;
      assign live_own = {tag_8.lane, !tag_8.lane};
    end else begin : g_parallel_live
      assign live_real[lane] = product_real;
      assign live_imag[lane] = product_imag;
      assign live_own[lane] = 1'b1;
    end
  end

  // SHARED BUTTERFLY
  // Lane 0's butterfly starts with the last read's product, lane 1's a cycle later from its
  // slots, before the next butterfly's first product overwrites them. In the cross pass the first
  // start takes the first word's two samples and the second start the second word's.
  logic second_start;
  logic [4:0] used;
  logic signed [PRODUCT_WIDTH-1:0] input_real [5];
  logic signed [PRODUCT_WIDTH-1:0] input_imag [5];
  logic signed [15:0] output_real [5];
  logic signed [15:0] output_imag [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_start <= 1'b0;
    end else begin
      second_start <= launch;
    end
  end

  assign used = slots_used(pass_radix);

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      if (pass_cross) begin
        input_real[slot] = (slot == 1) ? slot_real[0][second_start ? 4 : 1] : slot_real[1][second_start ? 4 : 1];
        input_imag[slot] = (slot == 1) ? slot_imag[0][second_start ? 4 : 1] : slot_imag[1][second_start ? 4 : 1];
      end else if (second_start) begin
        input_real[slot] = slot_real[1][slot];
        input_imag[slot] = slot_imag[1][slot];
      end else if (3'(slot) == gather_slot && live_own[0]) begin
        input_real[slot] = live_real[0];
        input_imag[slot] = live_imag[0];
      end else begin
        input_real[slot] = slot_real[0][slot];
        input_imag[slot] = slot_imag[0][slot];
      end
      if (!used[slot]) begin
        input_real[slot] = '0;
        input_imag[slot] = '0;
      end
    end
  end

  butterfly u_butterfly (
    .clk,
    .radix(pass_radix),
    .inverse(job_idft),
    .shift(pass_shift),
    .in_real(input_real),
    .in_imag(input_imag),
    .out_real(output_real),
    .out_imag(output_imag)
  );

  // BUTTERFLY LOCATIONS AND LANE 0 RESULTS
  // Locations ride with the first start; lane 0's results wait a cycle for lane 1's.
  logic [9:0] slot_location [5];
  logic [16:8] butterfly_valid;
  logic [5*10-1:0] location [16:8];
  logic [5*32-1:0] lane_0_output;

  always_ff @(posedge clk) begin
    if (tag_valid[8]) begin
      slot_location[gather_slot] <= {tag_8.bank, tag_8.address};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid <= '0;
    end else begin
      butterfly_valid <= {butterfly_valid[15:8], launch};
    end
  end

  always_ff @(posedge clk) begin
    for (int element = 0; element < 5; element++) begin
      location[8][10*element +: 10] <= (slot_of(3'(element), pass_radix) == gather_slot) ? {tag_8.bank, tag_8.address} : slot_location[slot_of(3'(element), pass_radix)];
    end
    for (int stage = 9; stage < 17; stage++) begin
      location[stage] <= location[stage - 1];
    end
    for (int element = 0; element < 5; element++) begin
      lane_0_output[32*element +: 32] <= {output_imag[element], output_real[element]};
    end
  end

  // WRITE QUEUE
  logic [63:0] load_data [5];
  logic [9:0] load_location [5];

  always_comb begin
    for (int element = 0; element < 5; element++) begin
      load_data[element] = {output_imag[element], output_real[element], lane_0_output[32*element +: 32]};
      load_location[element] = location[16][10*element +: 10];
    end
  end

  write_queue u_queue (
    .clk,
    .rst_n,
    .load(butterfly_valid[16]),
    .load_count(pass_radix),
    .load_data,
    .load_location,
    .radix(pass_radix),
    .read_valid,
    .read_bank(issue_tag.bank),
    .next_valid,
    .next_bank,
    .write,
    .write_location,
    .write_data,
    .read_blocked
  );

endmodule
