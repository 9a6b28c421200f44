// Three sample buffers of four banks with fill, work and drain ports.
module tile_buffers (
  input  logic            clk,
  input  logic            mbist_mode,

  // ROLES
  input  logic            work_valid,
  input  logic [1:0]      work_buffer,
  input  logic            drain_valid,
  input  logic [1:0]      drain_buffer,

  // FILL
  input  logic            fill_write_enable,
  input  logic [1:0]      fill_write_buffer,
  input  logic [1:0]      fill_write_bank,
  input  logic [7:0]      fill_write_address,
  input  logic [63:0]     fill_write_data,

  // ENGINE
  input  logic            mem_rd_en,
  input  logic [1:0]      mem_rd_bank,
  input  logic [7:0]      mem_rd_addr,
  output logic [255:0]    mem_rd_data,
  input  logic            mem_wr_en,
  input  logic [1:0]      mem_wr_bank,
  input  logic [7:0]      mem_wr_addr,
  input  logic [63:0]     mem_wr_data,

  // DRAIN
  input  logic            drain_read_enable,
  input  logic [1:0]      drain_read_bank,
  input  logic [7:0]      drain_read_address,
  output logic [255:0]    drain_read_data,

  // MBIST
  input  logic [11:0]     bist_ce,
  input  logic [11:0]     bist_we,
  input  logic [7:0]      bist_addr,     // shared, all macros run in step
  input  logic [63:0]     bist_wdata,
  output logic [12*64-1:0] bank_rdata
);

  logic [63:0] read_data [3][4];

  for (genvar b = 0; b < 3; b++) begin : u_buf
    logic        is_work;
    logic        is_drain;
    logic        is_fill;
    logic [63:0] data;

    assign is_work = work_valid && (work_buffer == b);
    assign is_drain = drain_valid && (drain_buffer == b);
    assign is_fill = fill_write_enable && (fill_write_buffer == b);

    // WRITE DATA
    // One select for the four banks of a buffer. Only the fill or only the engine writes a buffer.
    assign data = is_fill ? fill_write_data : mem_wr_data;

    for (genvar k = 0; k < 4; k++) begin : u_bank
      logic        fill_hit;
      logic        engine_write;
      logic        engine_read;
      logic        drain_read;
      logic        enable;
      logic        write;
      logic [7:0]  address;

      // PORT SELECT
      // Roles never overlap. The engine keeps its read and write banks apart.
      assign fill_hit = is_fill && (fill_write_bank == k);
      assign engine_write = is_work && mem_wr_en && (mem_wr_bank == k);
      assign engine_read = is_work && mem_rd_en && (mem_rd_bank == k);
      assign drain_read = is_drain && drain_read_enable && (drain_read_bank == k);

      assign enable = fill_hit || engine_write || engine_read || drain_read;
      assign write = fill_hit || engine_write;

      always_comb begin
        if (fill_hit) begin
          address = fill_write_address;
        end else if (engine_write) begin
          address = mem_wr_addr;
        end else if (engine_read) begin
          address = mem_rd_addr;
        end else begin
          address = drain_read_address;
        end
      end

      sram_256x64 u_sram (
        .clk(clk),
        .mbist_mode(mbist_mode),
        .ce(enable),
        .we(write),
        .addr(address),
        .wdata(data),
        .bist_ce(bist_ce[4*b+k]),
        .bist_we(bist_we[4*b+k]),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .rdata(read_data[b][k])
      );

      assign bank_rdata[64*(4*b+k) +: 64] = read_data[b][k];
    end
  end

  // BUFFER SELECT
  // Next to the macros. The engine and the drain reader pick the bank at their registers.
  for (genvar k = 0; k < 4; k++) begin : gen_select
    always_comb begin
      case (work_buffer)
        2'd1: mem_rd_data[64*k +: 64] = read_data[1][k];
        2'd2: mem_rd_data[64*k +: 64] = read_data[2][k];
        default: mem_rd_data[64*k +: 64] = read_data[0][k];
      endcase
    end

    always_comb begin
      case (drain_buffer)
        2'd1: drain_read_data[64*k +: 64] = read_data[1][k];
        2'd2: drain_read_data[64*k +: 64] = read_data[2][k];
        default: drain_read_data[64*k +: 64] = read_data[0][k];
      endcase
    end
  end

endmodule
