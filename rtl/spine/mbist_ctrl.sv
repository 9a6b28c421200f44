// MBIST start, done collection and cycle count for the eight tiles.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,       // pulse from the ring master
  output logic [7:0]  bist_start,
  input  logic [7:0]  bist_done,
  output logic        running,
  output logic        done,
  output logic [15:0] cycles
);

  logic [7:0] done_q;
  logic [7:0] armed;
  logic       finished;

  // A tile still shows the done of its last run for a few cycles after the start, so its done
  // counts only after it has been seen low.
  assign finished = (armed == 8'hFF) && (done_q == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q     <= '0;
      armed      <= '0;
      bist_start <= '0;
      running    <= 1'b0;
      done       <= 1'b0;
      cycles     <= '0;
    end else begin
      done_q     <= bist_done;
      bist_start <= '0;
      if (start && !running) begin
        bist_start <= 8'hFF;
        armed      <= '0;
        running    <= 1'b1;
        done       <= 1'b0;
        cycles     <= '0;
      end else if (running) begin
        armed <= armed | ~done_q;
        if (cycles != 16'hFFFF) begin
          cycles <= cycles + 16'd1;
        end
        if (finished) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
