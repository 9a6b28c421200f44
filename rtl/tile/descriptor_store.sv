// Section descriptors in fixed slots, matched to jobs on AxC and extended symbol.
module descriptor_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APPEND
  input  logic        append_valid,
  output logic        append_ready,
  input  logic [3:0]  append_axc,
  input  logic [7:0]  append_symbol,
  input  logic [1:0]  append_kind,
  input  logic        append_final,
  input  logic [11:0] append_id,
  input  logic [6:0]  append_prb_start,
  input  logic [6:0]  append_prb_count,

  // MATCH AT FFT END
  input  logic        match_valid,
  output logic        match_ready,
  input  logic [3:0]  match_axc,
  input  logic [7:0]  match_symbol,
  input  logic [1:0]  match_buffer,
  output logic        match_done,
  output logic        match_run,

  // NEXT PUSCH SECTION OF THE WORK BUFFER
  input  logic [1:0]  work_buffer,
  output logic        despread_found,
  output logic [6:0]  despread_prb_start,
  output logic [6:0]  despread_prb_count,
  input  logic        despread_done,
  input  logic [5:0]  despread_exponent,

  // NEXT SECTION OF THE DRAIN BUFFER
  input  logic [1:0]  drain_buffer,
  output logic        drain_found,
  output logic [1:0]  drain_kind,
  output logic [11:0] drain_id,
  output logic [6:0]  drain_prb_start,
  output logic [6:0]  drain_prb_count,
  output logic [5:0]  drain_exponent,
  input  logic        drain_release,

  output logic        ev_desc_stale,
  output logic        ev_desc_overflow
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [3:0]  axc;
    logic [7:0]  symbol;
    logic [1:0]  kind;
    logic        final_mark;
    logic [11:0] id;
    logic [6:0]  prb_start;
    logic [6:0]  prb_count;
  } descriptor_t;

  // Descriptors stay in the slot they are written to. Arrival order matters only among the
  // descriptors of one AxC symbol, which are bound to a job together, so each slot keeps its
  // rank among them and among their PUSCH sections. The slot contents carry no reset, since
  // a slot is read only while its valid bit is set.
  // The slot fields are packed arrays: Yosys reads an unpacked one as a memory, and drops a
  // memory whose write ports have gated clocks.
  descriptor_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0][4:0]   order;
  logic [DEPTH-1:0][4:0]   pusch_order;
  logic [DEPTH-1:0][5:0]   exponent;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] bound;               // belongs to the job of buffer
  logic [1:0]       buffer [DEPTH];

  logic [4:0]       despread_count;      // PUSCH sections of the work job despread
  logic [4:0]       drain_count [3];     // sections of each buffer's job released

  logic [DEPTH-1:0] candidate;
  logic             run;
  logic [DEPTH-1:0] same_key;
  logic [DEPTH-1:0] same_key_pusch;
  logic [DEPTH-1:0] free_first;
  logic [3:0]       order_part [4];      // ranks in each group of eight slots
  logic [3:0]       pusch_order_part [4];
  logic [DEPTH-1:0] order_slot;          // slot written in the previous cycle
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] exponent_write;
  logic [DEPTH-1:0] entry_clk;

  logic             accept;
  logic             full;
  logic             overflow;
  logic             append_stale;
  logic             append_write;
  logic             sweep_window;
  logic [7:0]       check_symbol;

  logic             sweep_active;
  logic [4:0]       sweep_position;
  logic [7:0]       sweep_symbol;
  logic             sweep_stale;
  logic             sweep_read;
  logic [4:0]       sweep_read_position;
  logic             sweep_read_live;
  logic [7:0]       sweep_read_symbol;
  logic             sweep_hit;
  logic [4:0]       sweep_hit_position;
  logic [4:0]       stale_owed;          // stale drops waiting for a free event cycle

  logic [DEPTH-1:0] despread_hit;
  logic [DEPTH-1:0] drain_hit;
  logic [DEPTH-1:0] despread_mark;       // slot that the despread query shows
  logic [DEPTH-1:0] drain_mark;          // slot that the drain query shows
  logic [13:0]      despread_fields;
  logic [33:0]      drain_fields;
  logic [DEPTH-1:0] sweep_select;
  logic [DEPTH-1:0] sweep_kill;
  logic [8:0]       sweep_fields;

  // (a - b) mod 140 for extended symbols
  function automatic logic [7:0] symbol_distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    symbol_distance = difference[8] ? 8'(difference + 9'd140) : difference[7:0];
  endfunction

  // number of set bits among eight
  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int i = 0; i < 4; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    count_eight = 4'(quads[0]) + 4'(quads[1]);
  endfunction

  // sum of four group counts
  function automatic logic [4:0] count_sum(input logic [3:0] parts [4]);
    count_sum = 5'(parts[0]) + 5'(parts[1]) + 5'(parts[2]) + 5'(parts[3]);
  endfunction

  // one-hot form of a slot number
  function automatic logic [DEPTH-1:0] decode(input logic [4:0] position);
    decode = DEPTH'(1) << position;
  endfunction

  // MATCH
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = valid[i] && !bound[i] && (entry[i].axc == match_axc) && (entry[i].symbol == match_symbol);
    end
  end

  always_comb begin
    run = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      run = run || (candidate[i] && entry[i].final_mark);
    end
  end

  assign match_ready = !sweep_active && !sweep_read && !sweep_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_done <= 1'b0;
      match_run <= 1'b0;
    end else begin
      match_done <= match_valid;
      match_run <= run;
    end
  end

  // APPEND
  // A descriptor that arrives while a match and its sweep run, and that the sweep would find
  // stale, is dropped as stale at once, since the sweep may have passed its slot. Staleness
  // ignores the AxC: bursts come in radio order, so a job of any AxC of the tile that is ahead
  // of a descriptor means that the descriptor's own job has ended. The rank
  // counts the held descriptors of the same AxC symbol that stay unbound. It is written a
  // cycle after the descriptor, to keep the count out of the compare's cycle, and is read
  // only once a match has bound the slot, which is later still.
  assign append_ready = 1'b1;
  assign accept = append_valid;
  assign full = &valid;

  always_comb begin
    free_first = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = DEPTH'(1) << i;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_key[i] = valid[i] && !bound[i] && !(match_valid && candidate[i]) && (entry[i].axc == append_axc) && (entry[i].symbol == append_symbol);
      same_key_pusch[i] = same_key[i] && (entry[i].kind == 2'd0);
    end
  end


  assign sweep_window = match_valid || sweep_active || sweep_read || sweep_hit;
  assign check_symbol = match_valid ? match_symbol : sweep_symbol;
  assign overflow = accept && full;
  assign append_stale = accept && !full && sweep_window && (symbol_distance(append_symbol, check_symbol) >= 8'd70);
  assign append_write = accept && !full && !append_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_slot <= '0;
      for (int g = 0; g < 4; g++) begin
        order_part[g] <= '0;
        pusch_order_part[g] <= '0;
      end
    end else begin
      order_slot <= {DEPTH{append_write}} & free_first;
      for (int g = 0; g < 4; g++) begin
        order_part[g] <= count_eight(same_key[8*g +: 8]);
        pusch_order_part[g] <= count_eight(same_key_pusch[8*g +: 8]);
      end
    end
  end

  // SLOT REGISTERS
  // Each slot's descriptor sits behind a clock gate that opens for its write, so those flops
  // need no hold multiplexer. Scan opens every gate. The ranks and the exponent keep their
  // enables, since more gated clocks slowed the simulation more than they saved.
  assign entry_write = {DEPTH{append_write}} & free_first;
  assign exponent_write = {DEPTH{despread_done}} & despread_mark;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= '{axc: append_axc, symbol: append_symbol, kind: append_kind, final_mark: append_final, id: append_id, prb_start: append_prb_start, prb_count: append_prb_count};
    end

    always_ff @(posedge clk) begin
      if (order_slot[i]) begin
        order[i] <= count_sum(order_part);
        pusch_order[i] <= count_sum(pusch_order_part);
      end
      if (exponent_write[i]) begin
        exponent[i] <= despread_exponent;
      end
    end
  end

  // STALE SWEEP
  // One slot a cycle after each match: read, check, kill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_read_position <= '0;
      sweep_read_live <= 1'b0;
      sweep_read_symbol <= '0;
      sweep_hit <= 1'b0;
      sweep_hit_position <= '0;
    end else begin
      sweep_read <= sweep_active;
      sweep_read_position <= sweep_position;
      {sweep_read_live, sweep_read_symbol} <= sweep_fields;
      sweep_hit <= sweep_stale;
      sweep_hit_position <= sweep_read_position;
    end
  end

  // The marks and the sweep select are one-hot, so the reads are an OR of masked slots.
  assign sweep_select = decode(sweep_position);
  assign sweep_kill = {DEPTH{sweep_hit}} & decode(sweep_hit_position);

  always_comb begin
    sweep_fields = '0;
    despread_fields = '0;
    drain_fields = '0;
    for (int i = 0; i < DEPTH; i++) begin
      sweep_fields = sweep_fields | ({9{sweep_select[i]}} & {valid[i] && !bound[i], entry[i].symbol});
      despread_fields = despread_fields | ({14{despread_mark[i]}} & {entry[i].prb_start, entry[i].prb_count});
      drain_fields = drain_fields | ({34{drain_mark[i]}} & {entry[i].kind, entry[i].id, entry[i].prb_start, entry[i].prb_count, exponent[i]});
    end
  end

  assign sweep_stale = sweep_read && sweep_read_live && (symbol_distance(sweep_read_symbol, sweep_symbol) >= 8'd70);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_position <= '0;
      sweep_symbol <= '0;
    end else if (match_valid) begin
      sweep_active <= 1'b1;
      sweep_position <= '0;
      sweep_symbol <= match_symbol;
    end else if (sweep_active) begin
      sweep_position <= sweep_position + 5'd1;
      sweep_active <= sweep_position != 5'(DEPTH - 1);
    end
  end

  // QUERIES
  // The next section of a job is the one whose rank equals the count of its predecessors
  // already taken. The hit is registered as a mark, and its fields one cycle later.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      despread_hit[i] = valid[i] && bound[i] && (buffer[i] == work_buffer) && (entry[i].kind == 2'd0) && (pusch_order[i] == despread_count);
      drain_hit[i] = valid[i] && bound[i] && (buffer[i] == drain_buffer) && (order[i] == drain_count[drain_buffer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      despread_mark <= '0;
      drain_mark <= '0;
      despread_found <= 1'b0;
      despread_prb_start <= '0;
      despread_prb_count <= '0;
      drain_found <= 1'b0;
      drain_kind <= '0;
      drain_id <= '0;
      drain_prb_start <= '0;
      drain_prb_count <= '0;
      drain_exponent <= '0;
    end else begin
      despread_mark <= despread_hit;
      drain_mark <= drain_hit;
      despread_found <= |despread_mark;
      {despread_prb_start, despread_prb_count} <= despread_fields;
      drain_found <= |drain_mark;
      {drain_kind, drain_id, drain_prb_start, drain_prb_count, drain_exponent} <= drain_fields;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      bound <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        buffer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (match_valid && candidate[i]) begin
          if (run) begin
            bound[i] <= 1'b1;
            buffer[i] <= match_buffer;
          end else begin
            valid[i] <= 1'b0;
          end
        end
        if (sweep_kill[i]) begin
          valid[i] <= 1'b0;
        end
        if (drain_release && drain_mark[i]) begin
          valid[i] <= 1'b0;
        end
        if (append_write && free_first[i]) begin
          valid[i] <= 1'b1;
          bound[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      despread_count <= '0;
      for (int b = 0; b < 3; b++) begin
        drain_count[b] <= '0;
      end
    end else begin
      if (match_valid && run) begin
        despread_count <= '0;
      end else if (despread_done) begin
        despread_count <= despread_count + 5'd1;
      end
      for (int b = 0; b < 3; b++) begin
        if (match_valid && run && (match_buffer == 2'(b))) begin
          drain_count[b] <= '0;
        end else if (drain_release && (drain_buffer == 2'(b))) begin
          drain_count[b] <= drain_count[b] + 5'd1;
        end
      end
    end
  end

  // EVENTS
  // A stale drop at append and a sweep kill can meet in one cycle, and the second one then waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_stale <= 1'b0;
      ev_desc_overflow <= 1'b0;
      stale_owed <= '0;
    end else begin
      ev_desc_stale <= sweep_hit || append_stale || (stale_owed != 5'd0);
      if (sweep_hit && append_stale) begin
        stale_owed <= stale_owed + 5'd1;
      end else if (!sweep_hit && !append_stale && (stale_owed != 5'd0)) begin
        stale_owed <= stale_owed - 5'd1;
      end
      ev_desc_overflow <= overflow;
    end
  end

endmodule
