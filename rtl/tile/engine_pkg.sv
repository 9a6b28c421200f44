// Constants and element tags shared by the transform engine's modules.
package engine_pkg;

  // PASS KINDS
  localparam logic [1:0] KIND_FIRST = 2'd0;    // rotation (FFT) or weight (IDFT), unit twiddles
  localparam logic [1:0] KIND_TWIDDLE = 2'd1;
  localparam logic [1:0] KIND_CROSS = 2'd2;

  // PIPELINE
  localparam int QUEUE_DEPTH = 6;
  localparam int SAMPLE_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 21;           // multiplier output, 2 fraction bits
  localparam int BUTTERFLY_WIDTH = 24;

  // ELEMENT TAG, ONE WORD ACCESS
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] radix;
    logic [2:0] element;
    logic last_element;
    logic lane;                          // second read of a word, for lane 1, at one lane
    logic [1:0] bank;
    logic [7:0] address;
  } element_tag_t;

  // Guard bits of a pass: growth bound of the radix with its coefficients.
  function automatic logic [2:0] guard_bits(input logic [1:0] kind, input logic inverse, input logic [2:0] radix);
    logic [2:0] bits;
    if (kind == KIND_CROSS) begin
      bits = 3'd2;
    end else if (kind == KIND_FIRST && !inverse) begin
      bits = 3'd3;
    end else if (kind == KIND_FIRST) begin
      bits = (radix >= 3'd4) ? 3'd5 : 3'd4;
    end else begin
      bits = (radix >= 3'd4) ? 3'd3 : 3'd2;
    end
    return bits;
  endfunction

  // Butterfly slot of an element: radix 5 in order, radix 4 x0, x1, x3, x2 in slots 1 to 4,
  // radix 3 in slots 0, 1 and 4, radix 2 in slots 1 and 4.
  function automatic logic [2:0] slot_of(input logic [2:0] element, input logic [2:0] radix);
    logic [2:0] slot;
    case (radix)
      3'd2: slot = element[0] ? 3'd4 : 3'd1;
      3'd3: slot = (element == 3'd2) ? 3'd4 : element;
      3'd4: slot = (element == 3'd0) ? 3'd1 : ((element == 3'd1) ? 3'd2 : ((element == 3'd2) ? 3'd4 : 3'd3));
      default: slot = element;
    endcase
    return slot;
  endfunction

  // Slots that a radix uses; the others must read as zero.
  function automatic logic [4:0] slots_used(input logic [2:0] radix);
    logic [4:0] used;
    case (radix)
      3'd2: used = 5'b10010;
      3'd3: used = 5'b10011;
      3'd4: used = 5'b11110;
      default: used = 5'b11111;
    endcase
    return used;
  endfunction

  // Headroom of a block from the OR of its magnitude bits.
  function automatic logic [3:0] headroom(input logic [14:0] magnitude);
    logic [3:0] count;
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
    return count;
  endfunction

endpackage
