// Descriptor bus decoder for section, weight and swap messages.
module message_decoder #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_active,
  input  logic [8:0]  carrier,

  // PORT
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [31:0] dsc_data,
  input  logic        dsc_first,
  input  logic        dsc_last,

  // SECTIONS
  output logic        section_valid,
  input  logic        section_ready,
  output logic [3:0]  section_axc,
  output logic [7:0]  section_symbol,   // extended symbol
  output logic [1:0]  section_kind,
  output logic        section_final,
  output logic [11:0] section_id,
  output logic [6:0]  section_prb_start,
  output logic [6:0]  section_prb_count,

  // WEIGHTS
  output logic        weight_valid,
  input  logic        weight_ready,
  output logic        weight_start,
  output logic [3:0]  weight_axc,
  output logic        weight_bank,
  output logic [6:0]  weight_prb,
  output logic [31:0] weight_data,

  // SWAPS
  output logic        swap_valid,
  output logic [3:0]  swap_axc,
  output logic        swap_bank,
  output logic [7:0]  swap_symbol,

  output logic        ev_desc_bad
);

  localparam int AXC_COUNT = 3 * LANES;

  typedef enum logic [1:0] {
    DISCARD,
    SECTION_BODY,
    WEIGHT_BODY
  } state_t;

  logic        skid_valid;
  logic [33:0] skid_word;
  logic        word_valid;
  logic [33:0] word;
  logic        accept;
  logic        pop;
  logic        stall;
  logic        main_free;
  logic        skid_next;

  logic [31:0] data;
  logic        first;
  logic        last;

  state_t      state;
  logic [3:0]  axc;
  logic [7:0]  symbol;
  logic [1:0]  kind;
  logic        final_mark;
  logic        bank;
  logic [6:0]  prb;
  logic [6:0]  remaining;
  logic        start_pending;

  logic [3:0]  header_type;
  logic [3:0]  header_axc;
  logic        header_served;
  logic [7:0]  section_header_symbol;
  logic [7:0]  swap_header_symbol;
  logic        section_header_ok;
  logic        weight_header_ok;
  logic        swap_header_ok;
  logic [7:0]  weight_end;

  logic [15:0] carrier_wide;
  logic [6:0]  body_start;
  logic [6:0]  body_count;
  logic [7:0]  body_end;
  logic        body_ok;

  logic        cut;
  logic        bad;
  logic        bad_pending;

  // PRB counts of the form 2^a 3^b 5^c
  function automatic logic despread_length(input logic [6:0] count);
    case (count)
      7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd8, 7'd9, 7'd10, 7'd12, 7'd15, 7'd16,
      7'd18, 7'd20, 7'd24, 7'd25, 7'd27, 7'd30, 7'd32, 7'd36, 7'd40, 7'd45, 7'd48,
      7'd50, 7'd54, 7'd60, 7'd64, 7'd72, 7'd75, 7'd80, 7'd81, 7'd90, 7'd96,
      7'd100: despread_length = 1'b1;
      default: despread_length = 1'b0;
    endcase
  endfunction

  // 14 * subframe + symbol
  function automatic logic [7:0] extended_symbol(input logic [3:0] subframe, input logic [3:0] sym);
    extended_symbol = ({4'd0, subframe} << 4) - ({4'd0, subframe} << 1) + {4'd0, sym};
  endfunction

  // INPUT REGISTER
  assign accept = dsc_valid && dsc_ready;
  assign main_free = !word_valid || pop;
  assign skid_next = !main_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      dsc_ready <= 1'b0;
      word <= '0;
      skid_word <= '0;
    end else begin
      if (main_free) begin
        word_valid <= skid_valid || accept;
        word <= skid_valid ? skid_word : {dsc_first, dsc_last, dsc_data};
      end
      if (!main_free && accept) begin
        skid_word <= {dsc_first, dsc_last, dsc_data};
      end
      skid_valid <= skid_next;
      dsc_ready <= !mbist_active && !skid_next;
    end
  end

  assign data = word[31:0];
  assign last = word[32];
  assign first = word[33];

  assign stall = (section_valid && !section_ready) || (weight_valid && !weight_ready);
  assign pop = word_valid && !stall;

  // HEADER CHECKS
  // The spine has checked the type and the AxC. Field ranges are checked here.
  assign header_type = data[31:28];
  assign header_axc = {1'b0, data[27:25]};
  assign header_served = header_axc < 4'(AXC_COUNT);
  assign section_header_symbol = extended_symbol(data[21:18], data[17:14]);
  assign swap_header_symbol = extended_symbol(data[20:17], data[16:13]);
  assign weight_end = {1'b0, data[20:14]} + {1'b0, data[13:7]};

  assign section_header_ok = header_served && (data[21:18] <= 4'd9) && (data[17:14] <= 4'd13) && (data[13:12] != 2'd3) && (data[10:0] == 11'd0);
  assign weight_header_ok = header_served && (data[15:14] == 2'd0) && (data[8:7] == 2'd0) && (data[13:7] != 7'd0) && (weight_end <= 8'd100) && (data[6:0] == 7'd0);
  assign swap_header_ok = header_served && (data[20:17] <= 4'd9) && (data[16:13] <= 4'd13) && (data[12:0] == 13'd0);

  // SECTION BODY CHECKS
  assign carrier_wide = {7'd0, carrier};
  assign body_start = data[19:13];
  assign body_count = data[12:6];
  assign body_end = {1'b0, body_start} + {1'b0, body_count};
  assign body_ok = (body_count != 7'd0) && (body_end <= (carrier_wide[axc] ? 8'd75 : 8'd100)) && ((kind != 2'd0) || despread_length(body_count)) && (data[5:0] == 6'd0);

  // MESSAGE STATE
  // A message ends on the word its header implies. The spine cuts longer ones there. A
  // header inside a message or an early last word ends it short, so it is dropped.
  assign cut = pop && first && (state != DISCARD);

  always_comb begin
    bad = 1'b0;
    if (pop) begin
      if (first) begin
        case (header_type)
          4'd1: bad = !section_header_ok || last;
          4'd2: bad = !weight_header_ok || last;
          4'd3: bad = !swap_header_ok;
          default: bad = 1'b1;
        endcase
      end else if (state == SECTION_BODY) begin
        bad = !body_ok;
      end else if (state == WEIGHT_BODY) begin
        bad = last && (remaining != 7'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      axc <= '0;
      symbol <= '0;
      kind <= '0;
      final_mark <= 1'b0;
      bank <= 1'b0;
      prb <= '0;
      remaining <= '0;
      start_pending <= 1'b0;
    end else if (pop) begin
      if (first) begin
        axc <= header_axc;
        symbol <= section_header_symbol;
        kind <= data[13:12];
        final_mark <= data[11];
        bank <= data[21];
        prb <= data[20:14];
        remaining <= data[13:7];
        start_pending <= 1'b1;
        if ((header_type == 4'd1) && section_header_ok && !last) begin
          state <= SECTION_BODY;
        end else if ((header_type == 4'd2) && weight_header_ok && !last) begin
          state <= WEIGHT_BODY;
        end else begin
          state <= DISCARD;
        end
      end else if (state == WEIGHT_BODY) begin
        prb <= prb + 7'd1;
        remaining <= remaining - 7'd1;
        start_pending <= 1'b0;
        if (last || (remaining == 7'd1)) begin
          state <= DISCARD;
        end
      end else begin
        state <= DISCARD;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_valid <= 1'b0;
      weight_valid <= 1'b0;
      swap_valid <= 1'b0;
    end else begin
      if (pop && !first && (state == SECTION_BODY) && !bad) begin
        section_valid <= 1'b1;
      end else if (section_ready) begin
        section_valid <= 1'b0;
      end
      if (pop && !first && (state == WEIGHT_BODY)) begin
        weight_valid <= 1'b1;
      end else if (weight_ready) begin
        weight_valid <= 1'b0;
      end
      swap_valid <= pop && first && (header_type == 4'd3) && !bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_axc <= '0;
      section_symbol <= '0;
      section_kind <= '0;
      section_final <= 1'b0;
      section_id <= '0;
      section_prb_start <= '0;
      section_prb_count <= '0;
    end else if (pop && !first && (state == SECTION_BODY)) begin
      section_axc <= axc;
      section_symbol <= symbol;
      section_kind <= kind;
      section_final <= final_mark;
      section_id <= data[31:20];
      section_prb_start <= body_start;
      section_prb_count <= body_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_start <= 1'b0;
      weight_axc <= '0;
      weight_bank <= 1'b0;
      weight_prb <= '0;
      weight_data <= '0;
    end else if (pop && !first && (state == WEIGHT_BODY)) begin
      weight_start <= start_pending;
      weight_axc <= axc;
      weight_bank <= bank;
      weight_prb <= prb;
      weight_data <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_axc <= '0;
      swap_bank <= 1'b0;
      swap_symbol <= '0;
    end else if (pop && first) begin
      swap_axc <= header_axc;
      swap_bank <= data[21];
      swap_symbol <= swap_header_symbol;
    end
  end

  // BAD MESSAGE EVENT
  // A cut by a bad header drops two messages in one cycle, so one pulse waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_bad <= 1'b0;
      bad_pending <= 1'b0;
    end else begin
      ev_desc_bad <= cut || bad || bad_pending;
      bad_pending <= (cut && bad) || (bad_pending && (cut || bad));
    end
  end

endmodule
