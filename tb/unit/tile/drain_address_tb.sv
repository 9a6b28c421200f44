// Sweep of the drain address generator against the model's words for every section placement.
module drain_address_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       setup = 1'b0;
  logic       n1536 = 1'b0;
  logic       time_domain = 1'b0;
  logic [6:0] prb_start = '0;
  logic [6:0] prb_count = '0;
  logic       ready;
  logic       advance = 1'b0;
  logic [1:0] bank;
  logic [7:0] address;

  drain_address dut (.*);

  always #1 clk = !clk;

  int         errors = 0;
  int         checked = 0;
  int         fill_most = 0;
  logic [9:0] next_word;
  logic       corrupt;

  // CHECK
  // The word of the pair must be on bank and address in the cycle of its advance.
  always @(posedge clk) begin
    if (advance) begin
      checked++;
      if (!ready) begin
        if (errors < 10) begin
          $display("BENCH FAIL advance %0d while not ready", checked);
        end
        errors++;
      end else if ({bank, address} != next_word) begin
        if (errors < 10) begin
          $display("BENCH FAIL pair %0d got %03h want %03h (n1536 %0d time %0d start %0d count %0d)", checked, {bank, address}, next_word, n1536, time_domain, prb_start, prb_count);
        end
        errors++;
      end
    end
  end

  // STIMULUS
  // The next section's setup may come in the cycle of the last advance, as in the drain reader.
  initial begin
    int file;
    string words_file;
    int fields [4];
    int section_fields [$];
    logic [9:0] words [$];
    int word_index;
    int sections;
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("words=%s", words_file)) begin
      words_file = "build/tile/unit/drain_address/expected.txt";
    end
    file = $fopen(words_file, "r");
    if (file == 0) begin
      $display("BENCH FAIL no expected words");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", fields[0], fields[1], fields[2], fields[3]) == 4) begin
      for (int i = 0; i < 4; i++) begin
        section_fields.push_back(fields[i]);
      end
      for (int pair = 0; pair < 6 * fields[3]; pair++) begin
        logic [9:0] word;
        void'($fscanf(file, "%h", word));
        words.push_back(word);
      end
    end
    sections = section_fields.size() / 4;
    if (corrupt) begin
      words[1000] = words[1000] ^ 10'd1;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    word_index = 0;
    for (int s = 0; s < sections; s++) begin
      int count;
      int fill;
      count = section_fields[4 * s + 3];
      if ((s != 0) && ($urandom_range(0, 2) != 0)) begin
        @(negedge clk);
        advance = 1'b0;
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      n1536 = section_fields[4 * s][0];
      time_domain = section_fields[4 * s + 1][0];
      prb_start = 7'(section_fields[4 * s + 2]);
      prb_count = 7'(count);
      setup = 1'b1;
      @(negedge clk);
      setup = 1'b0;
      advance = 1'b0;
      fill = 1;
      while (!ready && (fill < 40)) begin
        @(negedge clk);
        fill++;
      end
      if (fill > fill_most) begin
        fill_most = fill;
      end
      for (int pair = 0; pair < 6 * count; pair++) begin
        while ($urandom_range(0, 9) == 0) begin
          advance = 1'b0;
          @(negedge clk);
        end
        advance = 1'b1;
        next_word = words[word_index];
        word_index++;
        if (pair != 6 * count - 1) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    advance = 1'b0;
    repeat (4) @(negedge clk);
    // the drain notes give ten cycles from setup to ready at most
    if (fill_most > 11) begin
      $display("BENCH FAIL ready %0d cycles after setup", fill_most);
      errors++;
    end
    $display("sections %0d pairs %0d errors %0d, ready at most %0d cycles after setup", sections, checked, errors, fill_most);
    if ((errors == 0) && (checked == words.size())) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
