// Section descriptors in arrival order, matched to jobs on AxC and extended symbol.
module descriptor_store (
  input  logic        clk,
  input  logic        rst_n,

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

  typedef struct packed {
    logic        valid;
    logic        killed;     // waits for removal
    logic        counted;    // removal counts as stale
    logic        bound;      // belongs to the job of buffer
    logic [1:0]  buffer;
    logic        despread;
    logic [5:0]  exponent;
  } status_t;

  descriptor_t entry [DEPTH];
  status_t     status [DEPTH];
  logic [5:0]  count;

  descriptor_t fresh;
  descriptor_t entry_next [DEPTH];
  descriptor_t entry_above [DEPTH];
  status_t     status_update [DEPTH+1];
  status_t     status_next [DEPTH];

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] despread_pending;
  logic [DEPTH-1:0] despread_pending_held;
  logic [DEPTH-1:0] drain_live_held;
  logic [DEPTH-1:0] despread_pending_moved;
  logic [DEPTH-1:0] drain_live_moved;
  logic [13:0]      despread_fields;
  logic [33:0]      drain_fields;
  logic [3:0]       despread_groups;     // any bit in each group of eight, as held
  logic [3:0]       drain_groups;
  logic [DEPTH-1:0] despread_first;
  logic [DEPTH-1:0] drain_live;
  logic [DEPTH-1:0] drain_first;
  logic [DEPTH-1:0] removable;
  logic [DEPTH-1:0] remove_first;
  logic [DEPTH-1:0] remove_below;
  logic             remove_ready;    // a removal is chosen and waits
  logic             remove_stale;    // it counts as stale
  logic             killed_any;      // some entry waited for removal last cycle
  logic [DEPTH-1:0] append_here;
  logic             run;

  logic             accept;
  logic             overflow;
  logic             append_write;
  logic [5:0]       append_position;
  logic             remove;
  logic             remove_counted;

  logic             sweep_active;
  logic [4:0]       sweep_position;
  logic [3:0]       sweep_axc;
  logic [7:0]       sweep_symbol;
  logic             sweep_stale;
  logic             sweep_read;
  logic [4:0]       sweep_read_position;
  logic             sweep_read_live;
  logic [3:0]       sweep_read_axc;
  logic [7:0]       sweep_read_symbol;
  logic             sweep_hit;
  logic [4:0]       sweep_hit_position;
  logic [DEPTH-1:0] despread_mark;   // first pending PUSCH section, as registered
  logic [DEPTH-1:0] drain_mark;      // first live drain section, as registered

  // (a - b) mod 140 for extended symbols
  function automatic logic [7:0] symbol_distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    symbol_distance = difference[8] ? 8'(difference + 9'd140) : difference[7:0];
  endfunction

  // OR of bits 0 to i, in five levels
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    prefix_or = bits;
    for (int span = 1; span < DEPTH; span = 2 * span) begin
      prefix_or = prefix_or | (prefix_or << span);
    end
  endfunction

  // lowest set bit
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    lowest = bits & ~(prefix_or(bits) << 1);
  endfunction

  // lowest set bit, from the bits and the registered OR of each group of eight
  function automatic logic [DEPTH-1:0] lowest_grouped(input logic [DEPTH-1:0] bits, input logic [3:0] groups);
    logic [3:0] first_group;
    first_group = groups & ~{groups[2:0] | {groups[1:0], 1'b0} | {groups[0], 2'b0}, 1'b0};
    for (int g = 0; g < 4; g++) begin
      logic [7:0] part;
      part = bits[8*g +: 8];
      lowest_grouped[8*g +: 8] = {8{first_group[g]}} & part & ~({part[6:0], 1'b0} | {part[5:0], 2'b0} | {part[4:0], 3'b0} | {part[3:0], 4'b0} | {part[2:0], 5'b0} | {part[1:0], 6'b0} | {part[0], 7'b0});
    end
  endfunction

  // OR of each group of eight
  function automatic logic [3:0] group_or(input logic [DEPTH-1:0] bits);
    for (int g = 0; g < 4; g++) begin
      group_or[g] = |bits[8*g +: 8];
    end
  endfunction

  // APPEND
  // A full store with entries waiting for removal holds the append instead of dropping it.
  assign fresh = '{axc: append_axc, symbol: append_symbol, kind: append_kind, final_mark: append_final, id: append_id, prb_start: append_prb_start, prb_count: append_prb_count};
  assign append_ready = !((count == 6'(DEPTH)) && killed_any);
  assign accept = append_valid && append_ready;
  assign overflow = accept && (count == 6'(DEPTH));
  assign append_write = accept && !overflow;

  // MATCH
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = status[i].valid && !status[i].killed && !status[i].bound && (entry[i].axc == match_axc) && (entry[i].symbol == match_symbol);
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

  // STALE SWEEP
  // One position a cycle after each match: read, check, kill. Removal waits, so
  // positions hold still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_read_position <= '0;
      sweep_read_live <= 1'b0;
      sweep_read_axc <= '0;
      sweep_read_symbol <= '0;
      sweep_hit <= 1'b0;
      sweep_hit_position <= '0;
    end else begin
      sweep_read <= sweep_active;
      sweep_read_position <= sweep_position;
      sweep_read_live <= status[sweep_position].valid && !status[sweep_position].killed && !status[sweep_position].bound;
      sweep_read_axc <= entry[sweep_position].axc;
      sweep_read_symbol <= entry[sweep_position].symbol;
      sweep_hit <= sweep_stale;
      sweep_hit_position <= sweep_read_position;
    end
  end

  assign sweep_stale = sweep_read && sweep_read_live && (sweep_read_axc == sweep_axc) && (symbol_distance(sweep_read_symbol, sweep_symbol) >= 8'd70);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_position <= '0;
      sweep_axc <= '0;
      sweep_symbol <= '0;
    end else if (match_valid) begin
      sweep_active <= 1'b1;
      sweep_position <= '0;
      sweep_axc <= match_axc;
      sweep_symbol <= match_symbol;
    end else if (sweep_active) begin
      sweep_position <= sweep_position + 5'd1;
      sweep_active <= sweep_position != 5'(DEPTH - 1);
    end
  end

  // QUERIES
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      despread_pending[i] = status[i].valid && status[i].bound && !status[i].killed && (status[i].buffer == work_buffer) && (entry[i].kind == 2'd0) && !status[i].despread;
      drain_live[i] = status[i].valid && status[i].bound && !status[i].killed && (status[i].buffer == drain_buffer);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (remove_below[i]) begin
        despread_pending_moved[i] = (i < DEPTH - 1) ? despread_pending[(i + 1) % DEPTH] : 1'b0;
        drain_live_moved[i] = (i < DEPTH - 1) ? drain_live[(i + 1) % DEPTH] : 1'b0;
      end else begin
        despread_pending_moved[i] = despread_pending[i];
        drain_live_moved[i] = drain_live[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      despread_pending_held <= '0;
      drain_live_held <= '0;
      despread_groups <= '0;
      drain_groups <= '0;
    end else begin
      despread_pending_held <= despread_pending_moved;
      drain_live_held <= drain_live_moved;
      despread_groups <= group_or(despread_pending_moved);
      drain_groups <= group_or(drain_live_moved);
    end
  end

  assign despread_first = lowest_grouped(despread_pending_held, despread_groups);
  assign drain_first = lowest_grouped(drain_live_held, drain_groups);

  // The marks point at the entries that the queries show and that despread_done and
  // drain_release update. A query takes three register stages (filter, mark, fields), so
  // its users wait four cycles after an update of their own. Filters and marks move down
  // with a removal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      despread_mark <= '0;
      drain_mark <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (remove_below[i]) begin
          despread_mark[i] <= (i < DEPTH - 1) ? despread_first[(i + 1) % DEPTH] : 1'b0;
          drain_mark[i] <= (i < DEPTH - 1) ? drain_first[(i + 1) % DEPTH] : 1'b0;
        end else begin
          despread_mark[i] <= despread_first[i];
          drain_mark[i] <= drain_first[i];
        end
      end
    end
  end

  // The marks are one-hot, so the fields are an OR of masked entries.
  always_comb begin
    despread_fields = '0;
    drain_fields = '0;
    for (int i = 0; i < DEPTH; i++) begin
      despread_fields = despread_fields | ({14{despread_mark[i]}} & {entry[i].prb_start, entry[i].prb_count});
      drain_fields = drain_fields | ({34{drain_mark[i]}} & {entry[i].kind, entry[i].id, entry[i].prb_start, entry[i].prb_count, status[i].exponent});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      despread_found <= |despread_groups;
      drain_found <= |drain_groups;
      {despread_prb_start, despread_prb_count} <= despread_fields;
      {drain_kind, drain_id, drain_prb_start, drain_prb_count, drain_exponent} <= drain_fields;
    end
  end

  // REMOVAL
  // The lowest killed entry leaves and the entries above it move down one place. The
  // choice is registered and applied in the next cycle, so every entry's shift select
  // comes straight from a flop. No choice is made while a match or sweep runs.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      removable[i] = status[i].valid && status[i].killed;
    end
  end

  assign remove_first = lowest(removable);
  assign remove = remove_ready;

  always_comb begin
    remove_counted = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      remove_counted = remove_counted || (remove_first[i] && status[i].counted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remove_ready <= 1'b0;
      remove_stale <= 1'b0;
      remove_below <= '0;
      killed_any <= 1'b0;
    end else begin
      killed_any <= |removable;
      if (remove_ready) begin
        remove_ready <= 1'b0;
        remove_below <= '0;
      end else if (!sweep_active && !sweep_read && !sweep_hit && !match_valid) begin
        remove_ready <= |removable;
        remove_stale <= remove_counted;
        remove_below <= prefix_or(removable);
      end
    end
  end

  // ENTRY UPDATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      status_update[i] = status[i];
      if (match_valid && candidate[i]) begin
        if (run) begin
          status_update[i].bound = 1'b1;
          status_update[i].buffer = match_buffer;
        end else begin
          status_update[i].killed = 1'b1;
        end
      end
      if (sweep_hit && (sweep_hit_position == 5'(i))) begin
        status_update[i].killed = 1'b1;
        status_update[i].counted = 1'b1;
      end
      if (despread_done && despread_mark[i]) begin
        status_update[i].despread = 1'b1;
        status_update[i].exponent = despread_exponent;
      end
      if (drain_release && drain_mark[i]) begin
        status_update[i].killed = 1'b1;
      end
    end
    status_update[DEPTH] = '0;
  end

  assign append_position = count - 6'(remove);

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry_above[i] = entry[i+1];
    end
    entry_above[DEPTH-1] = entry[DEPTH-1];
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      append_here[i] = append_write && (append_position == 6'(i));
      if (append_here[i]) begin
        status_next[i] = '{valid: 1'b1, default: '0};
        entry_next[i] = fresh;
      end else if (remove_below[i]) begin
        status_next[i] = status_update[i+1];
        entry_next[i] = entry_above[i];
      end else begin
        status_next[i] = status_update[i];
        entry_next[i] = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        status[i] <= '0;
      end
    end else begin
      count <= count + 6'(append_write) - 6'(remove);
      for (int i = 0; i < DEPTH; i++) begin
        status[i] <= status_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_stale <= 1'b0;
      ev_desc_overflow <= 1'b0;
    end else begin
      ev_desc_stale <= remove && remove_stale;
      ev_desc_overflow <= overflow;
    end
  end

endmodule
