// Core reset copies for the spine and the pairs, and the port enable.
module reset_dist (
  input  logic       clk,
  input  logic       core_rst_n,    // synchronized
  input  logic       mbist_mode,
  output logic       spine_rst_n,
  output logic [3:0] pair_rst_n,    // stations and tiles of each pair
  output logic       port_enable
);

  logic       mbist_sync;
  logic [1:0] hold_count;

  // RESET COPIES
  // Every copy is a register of its own, kept through synthesis, which would otherwise merge the
  // equal copies into one register driving every reset of the spine and all eight tiles. Each
  // copy can then be placed near its own loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spine_rst_n <= 1'b0;
    end else begin
      spine_rst_n <= 1'b1;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pair_rst_n[pair] <= 1'b0;
      end else begin
        pair_rst_n[pair] <= 1'b1;
      end
    end
  end

  // MBIST MODE
  sync_2ff #(
    .WIDTH(1)
  ) u_mbist_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(mbist_mode),
    .q(mbist_sync)
  );

  // PORT ENABLE
  // The ports stay closed for three cycles after the copies release the tiles.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      hold_count <= '0;
      port_enable <= 1'b0;
    end else begin
      if (hold_count != 2'd3) begin
        hold_count <= hold_count + 2'd1;
      end
      port_enable <= (hold_count == 2'd3) && !mbist_sync;
    end
  end

endmodule
