// Buffer roles, job queue and engine command sequencing of the tile.
module job_controller #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_active,

  // FILL
  output logic        fill_valid,
  output logic [1:0]  fill_buffer,
  input  logic        job_valid,
  input  logic [1:0]  job_buffer,
  input  logic [3:0]  job_axc,
  input  logic [3:0]  job_sf,
  input  logic [3:0]  job_sym,
  input  logic        job_n1536,

  // ENGINE
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_idft,
  output logic        cmd_n1536,
  output logic [6:0]  cmd_prb_start,
  output logic [6:0]  cmd_prb_count,
  output logic [3:0]  cmd_axc_local,
  output logic        cmd_weight_bank,
  input  logic        done,
  input  logic [5:0]  done_exponent,
  output logic        work_valid,
  output logic [1:0]  work_buffer,

  // DESCRIPTORS
  output logic        match_valid,
  input  logic        match_ready,
  output logic [3:0]  match_axc,
  output logic [7:0]  match_symbol,
  input  logic        match_done,
  input  logic        match_run,
  input  logic        despread_found,
  input  logic [6:0]  despread_prb_start,
  input  logic [6:0]  despread_prb_count,
  output logic        despread_done,
  output logic [5:0]  despread_exponent,

  // WEIGHT BANK
  output logic        take_valid,
  output logic [3:0]  take_axc,
  output logic [7:0]  take_symbol,
  input  logic [3*LANES-1:0] current_bank,

  // DRAIN
  output logic        drain_valid,
  output logic [1:0]  drain_buffer,
  output logic [3:0]  drain_axc,
  output logic [3:0]  drain_sf,
  output logic [3:0]  drain_sym,
  output logic        drain_n1536,
  output logic [5:0]  drain_exponent,
  input  logic        drain_finished,

  output logic [2:0]  buffers_busy,
  output logic        ev_job_empty
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    READY,
    WORK,
    DONE,
    DRAIN
  } role_t;

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    MATCH,
    MATCH_WAIT,
    FIND,
    TAKE,
    DESPREAD
  } step_t;

  role_t       role [3];
  logic [3:0]  axc [3];
  logic [3:0]  subframe [3];
  logic [3:0]  symbol [3];
  logic        n1536 [3];
  logic [5:0]  exponent [3];

  logic [1:0]  job_queue [3];
  logic [1:0]  job_count;
  logic [1:0]  drain_queue [3];
  logic [1:0]  drain_count;

  step_t       step;
  logic [2:0]  settle;
  logic        first_despread;
  logic        job_bank;
  logic [15:0] bank_wide;

  logic [2:0]  free;
  logic        allocate;
  logic [1:0]  allocate_buffer;
  logic        work_start;
  logic        work_empty;
  logic        work_finished;
  logic        drain_start;
  logic [7:0]  work_symbol;

  // FILL ALLOCATION
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      free[b] = role[b] == FREE;
    end
  end

  assign allocate = (!fill_valid || job_valid) && (|free);
  assign allocate_buffer = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_buffer <= '0;
    end else if (allocate) begin
      fill_valid <= 1'b1;
      fill_buffer <= allocate_buffer;
    end else if (job_valid) begin
      fill_valid <= 1'b0;
    end
  end

  // JOB INFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        axc[b] <= '0;
        subframe[b] <= '0;
        symbol[b] <= '0;
        n1536[b] <= 1'b0;
        exponent[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (job_valid && (job_buffer == 2'(b))) begin
          axc[b] <= job_axc;
          subframe[b] <= job_sf;
          symbol[b] <= job_sym;
          n1536[b] <= job_n1536;
        end
        if ((step == TRANSFORM) && done && (work_buffer == 2'(b))) begin
          exponent[b] <= done_exponent;
        end
      end
    end
  end

  // QUEUES
  // Jobs run in the order their bursts ended and drain in the order their work ended.
  assign work_start = (step == IDLE) && (job_count != 2'd0) && !mbist_active;
  assign drain_start = !drain_valid && (drain_count != 2'd0) && !mbist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= '0;
      drain_count <= '0;
      for (int q = 0; q < 3; q++) begin
        job_queue[q] <= '0;
        drain_queue[q] <= '0;
      end
    end else begin
      job_count <= job_count + 2'(job_valid) - 2'(work_start);
      drain_count <= drain_count + 2'(work_finished) - 2'(drain_start);
      for (int q = 0; q < 3; q++) begin
        if (work_start) begin
          job_queue[q] <= (q < 2) ? job_queue[(q+1) % 3] : job_queue[q];
        end
        if (job_valid && (2'(q) == job_count - 2'(work_start))) begin
          job_queue[q] <= job_buffer;
        end
        if (drain_start) begin
          drain_queue[q] <= (q < 2) ? drain_queue[(q+1) % 3] : drain_queue[q];
        end
        if (work_finished && (2'(q) == drain_count - 2'(drain_start))) begin
          drain_queue[q] <= work_buffer;
        end
      end
    end
  end

  // ROLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        role[b] <= FREE;
      end
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (allocate && (allocate_buffer == 2'(b))) begin
          role[b] <= FILL;
        end else if (job_valid && (job_buffer == 2'(b))) begin
          role[b] <= READY;
        end else if (work_start && (job_queue[0] == 2'(b))) begin
          role[b] <= WORK;
        end else if (work_empty && (work_buffer == 2'(b))) begin
          role[b] <= FREE;
        end else if (work_finished && (work_buffer == 2'(b))) begin
          role[b] <= DONE;
        end else if (drain_start && (drain_queue[0] == 2'(b))) begin
          role[b] <= DRAIN;
        end else if (drain_finished && drain_valid && (drain_buffer == 2'(b))) begin
          role[b] <= FREE;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffers_busy[b] = (role[b] != FREE) && (role[b] != FILL);
    end
  end

  // WORK SEQUENCE
  // FFT, match at its end, then one inverse DFT per PUSCH section in descriptor order.
  // Store queries take three register stages, so each step waits four cycles after an
  // update.
  assign work_symbol = ({4'd0, subframe[work_buffer]} << 4) - ({4'd0, subframe[work_buffer]} << 1) + {4'd0, symbol[work_buffer]};
  assign work_empty = (step == MATCH_WAIT) && match_done && !match_run;
  assign work_finished = (step == FIND) && (settle == 3'd0) && !despread_found;
  assign bank_wide = 16'(current_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      settle <= '0;
      first_despread <= 1'b0;
      job_bank <= 1'b0;
      work_valid <= 1'b0;
      work_buffer <= '0;
      cmd_valid <= 1'b0;
      cmd_idft <= 1'b0;
      cmd_n1536 <= 1'b0;
      cmd_prb_start <= '0;
      cmd_prb_count <= '0;
      cmd_axc_local <= '0;
      cmd_weight_bank <= 1'b0;
      match_valid <= 1'b0;
      match_axc <= '0;
      match_symbol <= '0;
      despread_done <= 1'b0;
      despread_exponent <= '0;
      take_valid <= 1'b0;
      take_axc <= '0;
      take_symbol <= '0;
      ev_job_empty <= 1'b0;
    end else begin
      match_valid <= 1'b0;
      despread_done <= 1'b0;
      take_valid <= 1'b0;
      ev_job_empty <= 1'b0;
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      case (step)
        IDLE: begin
          if (work_start) begin
            step <= TRANSFORM;
            work_valid <= 1'b1;
            work_buffer <= job_queue[0];
            cmd_valid <= 1'b1;
            cmd_idft <= 1'b0;
            cmd_n1536 <= n1536[job_queue[0]];
            cmd_prb_start <= '0;
            cmd_prb_count <= '0;
            cmd_axc_local <= axc[job_queue[0]];
          end
        end
        TRANSFORM: begin
          if (done) begin
            step <= MATCH;
          end
        end
        MATCH: begin
          if (match_ready) begin
            step <= MATCH_WAIT;
            match_valid <= 1'b1;
            match_axc <= axc[work_buffer];
            match_symbol <= work_symbol;
          end
        end
        MATCH_WAIT: begin
          if (match_done) begin
            if (match_run) begin
              step <= FIND;
              settle <= 3'd4;
              first_despread <= 1'b1;
            end else begin
              step <= IDLE;
              work_valid <= 1'b0;
              ev_job_empty <= 1'b1;
            end
          end
        end
        FIND: begin
          if (settle == 3'd0) begin
            if (!despread_found) begin
              step <= IDLE;
              work_valid <= 1'b0;
            end else if (first_despread) begin
              step <= TAKE;
              settle <= 3'd2;
              first_despread <= 1'b0;
              take_valid <= 1'b1;
              take_axc <= axc[work_buffer];
              take_symbol <= work_symbol;
            end else begin
              step <= DESPREAD;
              cmd_valid <= 1'b1;
              cmd_idft <= 1'b1;
              cmd_prb_start <= despread_prb_start;
              cmd_prb_count <= despread_prb_count;
              cmd_weight_bank <= job_bank;
            end
          end
        end
        TAKE: begin
          // The job keeps the bank it takes here for all its inverse transforms.
          if (settle == 3'd0) begin
            step <= DESPREAD;
            job_bank <= bank_wide[axc[work_buffer]];
            cmd_valid <= 1'b1;
            cmd_idft <= 1'b1;
            cmd_prb_start <= despread_prb_start;
            cmd_prb_count <= despread_prb_count;
            cmd_weight_bank <= bank_wide[axc[work_buffer]];
          end
        end
        DESPREAD: begin
          if (done) begin
            step <= FIND;
            settle <= 3'd4;
            despread_done <= 1'b1;
            despread_exponent <= done_exponent;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_buffer <= '0;
    end else if (drain_start) begin
      drain_valid <= 1'b1;
      drain_buffer <= drain_queue[0];
    end else if (drain_finished) begin
      drain_valid <= 1'b0;
    end
  end

  assign drain_axc = axc[drain_buffer];
  assign drain_sf = subframe[drain_buffer];
  assign drain_sym = symbol[drain_buffer];
  assign drain_n1536 = n1536[drain_buffer];
  assign drain_exponent = exponent[drain_buffer];

endmodule
